#!/usr/bin/env python3
# ---------------------------------------------------------------
# selftest.py  Hand-calculated checks of the reference model
# ---------------------------------------------------------------

import argparse
import random
import sys

import ttr_model as model
from stimulus import encode

parser = argparse.ArgumentParser()
parser.add_argument('--tones', type=int, default=3, choices=(3, 4, 5))
TONES = parser.parse_args().tones

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(name)
        print('FAIL %-34s got %r, expected %r' % (name, got, expected))
    else:
        print('ok   %s' % name)


# ---------------------------------------------------------------
# Rounding and saturation
# ---------------------------------------------------------------

check('rhu(5, 1)', model.rhu(5, 1), 3)
check('rhu(-5, 1)', model.rhu(-5, 1), -2)
check('rhu(-3, 1)', model.rhu(-3, 1), -1)
check('rhu(7, 0)', model.rhu(7, 0), 7)
check('narrow(100000, 0, 12)', model.narrow(100000, 0, 12), 2047)
check('narrow(-100000, 4, 12)', model.narrow(-100000, 4, 12), -2048)

# ---------------------------------------------------------------
# Sine table
# ---------------------------------------------------------------

# 2047 sin(2 pi 0.5 / 1024) = 6.28, 2047 sin(2 pi 1.5 / 1024) = 18.84,
# 2047 sin(2 pi 128.5 / 1024) = 1451.88, 2047 sin(2 pi 255.5 / 1024) = 2046.99
check('T[0]', model.SINE_TABLE[0], 6)
check('T[1]', model.SINE_TABLE[1], 19)
check('T[128]', model.SINE_TABLE[128], 1452)
check('T[255]', model.SINE_TABLE[255], 2047)
check('sine p=0', model.sine(0x00000000), 6)
check('sine p=256', model.sine(0x40000000), 2047)
check('sine p=512', model.sine(0x80000000), -6)
# 2047 sin(2 pi 254.5 / 1024) = 2046.91
check('sine p=769', model.sine(0xC0400000), -2047)
check('sine p=1023', model.sine(0xFFC00000), -6)
check('cosine p=0', model.cosine(0x00000000), 2047)
check('cosine p=256', model.cosine(0x40000000), -6)
check('cosine p=1023', model.cosine(0xFFFFFFFF), 2047)
check('sine uses phase[31:22]', model.sine(0x003FFFFF), 6)

# ---------------------------------------------------------------
# NCO step
# ---------------------------------------------------------------

check('nco wrap', model.nco_step(0xF0000000, 0x20000000, 0x00001000), 0x10001000)
check('nco negative correction', model.nco_step(0x00000010, 0, -0x20), 0xFFFFFFF0)

# ---------------------------------------------------------------
# Carrier mixer
# ---------------------------------------------------------------

# phase 0: c = 2047, s = 6
# yi = (16384*2047 - 8192*6) / 2^15 = 1022.0, yq = (-8192*2047 - 16384*6) / 2^15 = -514.75
check('mix phase 0', model.mix(16384, -8192, 0), (1022, -515))
# phase 0x40000000: c = -6, s = 2047
check('mix phase 1/4', model.mix(16384, -8192, 0x40000000), (-515, -1022))
# yi = (10*2047 - 681*6) / 2^15 = 0.5 rounds up to 1, yq = -1394067 / 2^15 = -42.54
check('mix half up', model.mix(10, -681, 0), (1, -43))
# yi = -16384 / 2^15 = -0.5 rounds up to 0, yq = 1394067 / 2^15 = 42.54
check('mix minus half', model.mix(-10, 681, 0), (0, 43))
# yi = 32767 * 2053 / 2^15 = 2052.94 saturates, yq = 32767 * 2041 / 2^15 = 2040.94
check('mix saturation', model.mix(32767, 32767, 0), (2047, 2041))
check('mix saturation low', model.mix(-32768, -32768, 0), (-2048, -2041))

# ---------------------------------------------------------------
# Carrier loop update and correction timing
# ---------------------------------------------------------------

# Input (0, 1024) at phase 0 gives yq = 2096128 / 2^15 = 63.97, so 64,
# and QS(1) = 32 * 64 = 2048 = e(1) with no shift. With K1 = 32767, K2 = 1
# and K3 = 2: rate = 4096, freq = 2048 + 4096 = 6144,
# C(1) = 6144 + 2048 * 32767 = 67112960. TONE_AID_j is 0x8000 >> j, so
# CT(j,1) = C(1) * 2^(15 - j) / 2^24 = 131080, 65540, 32770, 16385, and
# 8192.5 for tone 4, which rounds up.
TONE_CORRECTIONS = [131080, 65540, 32770, 16385, 8193]
writes = [(0x014, 32), (0x018, 2), (0x01C, 0), (0x020, 32767), (0x024, 1), (0x028, 2), (0x02C, 0)]
writes += [(model.tone_address('TONE_AID', j), 0x8000 >> j) for j in range(TONES)]
samples = [(0, 1024)] * 96
run = model.TtrMonitor(TONES, writes).run(samples)
check('loop update 1 freq and rate', run.doppler[0], (6144, 4096))
check('loop update 1 correction', run.state[0], (67112960, TONE_CORRECTIONS[:TONES]))

# C(1) is in force from sample 48, so phase(n) = (n - 48) * C(1) for n >= 48.
expected_qs = 0
for n in range(32, 64):
    phase = max(n - 48, 0) * 67112960
    expected_qs += model.narrow(1024 * model.cosine(phase), 15, 12)
e2 = expected_qs
rate2 = 4096 + 2 * e2
check('loop update 2 freq', run.doppler[1][0], 6144 + e2 + rate2)

# ---------------------------------------------------------------
# Viterbi decoder
# ---------------------------------------------------------------

# Impulse response: G1 = 1111001 and G2 = 1011011 with the G2 symbol inverted
impulse = encode([1, 0, 0, 0, 0, 0, 0, 0])
check('encoder impulse G1', impulse[0::2], [1, 1, 1, 1, 0, 0, 1, 0])
check('encoder impulse G2', impulse[1::2], [0, 1, 0, 0, 1, 0, 0, 1])
check('branch code state 0', model.BRANCH_CODE[0][0], (0, 1))
check('branch code state 32', model.BRANCH_CODE[32][0], (1, 0))

# With q = 0 a branch costs 6, 7 or 8 for the code pairs 00, 01 or 10, and 11.
# State 0 (p0 = 0, b = 0) and state 32 (p0 = 0, b = 1) see 01 against 10 and
# take p0 on the tie. State 1 sees 00 from p0 = 2, state 33 sees 11 from p0 = 2.
decoder = model.ViterbiDecoder(0, 0xFFFF)
decoder.push(0)
decoder.push(0)
check('tie to p0', [decoder.decisions[0][s] for s in (0, 1, 32, 33)], [0, 0, 0, 1])
check('normalized metrics', (decoder.normalizers[0], [decoder.metric[s] for s in (0, 1, 32, 33)]),
      (6, [1, 0, 1, 0]))

generator = random.Random(5)
bits = [generator.randint(0, 1) for _ in range(320)]
decoder = model.ViterbiDecoder(0, 0xFFFF)
for symbol in encode(bits):
    decoder.push(3 if symbol == 0 else -4)
decoded = [(byte >> (7 - i)) & 1 for byte in decoder.bytes for i in range(8)]
check('noiseless decode length', len(decoded), 256)
check('noiseless decode bits', decoded, bits[:256])
check('noiseless metric growth', sum(decoder.normalizers), 0)
packed = [int(''.join(str(b) for b in bits[8 * i:8 * i + 8]), 2) for i in range(4)]
check('byte packing', decoder.bytes[:4], packed)

# Two flipped symbols per 40 are corrected
decoder = model.ViterbiDecoder(0, 0xFFFF)
for i, symbol in enumerate(encode(bits)):
    if i % 40 in (7, 26):
        symbol ^= 1
    decoder.push(3 if symbol == 0 else -4)
decoded = [(byte >> (7 - i)) & 1 for byte in decoder.bytes for i in range(8)]
check('decode with symbol errors', decoded, bits[:256])

# A stream that starts on the second symbol of a pair slips once, then decodes
decoder = model.ViterbiDecoder(32, 40)
for symbol in encode(bits)[1:]:
    decoder.push(3 if symbol == 0 else -4)
check('slip decided at step 31', decoder.slips, [31])
decoded = [(byte >> (7 - i)) & 1 for byte in decoder.bytes for i in range(8)]
check('decode after slip', decoded[96:224], bits[97:225])

# ---------------------------------------------------------------
# Logger banks
# ---------------------------------------------------------------

log = model.Logger(1, 2)
outcome = [log.update([entry]) for entry in 'abcde']
check('bank fill and drop', outcome, ['written', 'full', 'written', 'full', 'dropped'])
log.release(1)
check('release of the other bank', log.update(['f']), 'dropped')
log.release(0)
check('release before the update', (log.update(['g']), log.banks[0]), ('written', ['g']))
check('drop count', log.dropped, 2)

# A release in the cycle of an update counts from the next update
log = model.Logger(1, 2)
for entry in 'abcd':
    log.update([entry])
check('release in the update cycle', log.update(['e'], release_in_cycle=[0]), 'dropped')
check('release after the update cycle', (log.update(['f']), log.read(0, 0)), ('written', 'f'))
check('state after a late release', log.state(), 0x00010002)

# A release of the other bank in the cycle of the swap
log = model.Logger(1, 2)
log.update(['a'])
log.update(['b'])
log.update(['c'])
check('release at the swap', log.update(['d'], release_in_cycle=[0]), 'full')
check('update after the swap', (log.update(['e']), log.read(0, 0), log.dropped), ('written', 'e', 0))

# A release of a bank in the cycle that fills it
log = model.Logger(1, 2)
log.update(['a'])
log.update(['b'], release_in_cycle=[0])
log.update(['c'])
check('release in the filling cycle', (log.update(['d']), log.update(['e'])), ('full', 'dropped'))

# A read in the cycle of the write of its entry
log = model.Logger(1, 2)
check('entry before its write', log.read(0, 1), None)
log.update(['a'])
log.update(['b'])
check('read in the write cycle', log.read(0, 1), 'b')

# Power banks of 256 words in groups of one entry per tone: the dumps and
# entries a bank holds, the dumps that fill the banks and the drops of the
# 208 dumps of log_overflow without a release. Only at four tones does a
# dump write entry 255.
POWER_BANKS = {
    3: (85, 255, [85, 170], 38),
    4: (64, 256, [64, 128], 80),
    5: (51, 255, [51, 102], 106),
}
bank_dumps, bank_entries, full_at, dropped = POWER_BANKS[TONES]
log = model.Logger(TONES, 256 // TONES)
outcome = [log.update([(m, j) for j in range(TONES)]) for m in range(1, 209)]
check('power bank entries', len(log.banks[0]), bank_entries)
check('power banks full', [m for m, o in enumerate(outcome, 1) if o == 'full'], full_at)
check('power dumps dropped', log.dropped, dropped)
check('last power entry of bank 0', log.read(0, bank_entries - 1), (bank_dumps, TONES - 1))
check('last power entry of bank 1', log.read(1, bank_entries - 1), (2 * bank_dumps, TONES - 1))

# The 70 dumps of the workload case fill a bank only at four tones and more
log = model.Logger(TONES, 256 // TONES)
outcome = [log.update([(m, j) for j in range(TONES)]) for m in range(1, 71)]
check('workload dumps fill a power bank', [m for m, o in enumerate(outcome, 1) if o == 'full'],
      [bank_dumps] if bank_dumps <= 70 else [])

# ---------------------------------------------------------------
# Tone registers
# ---------------------------------------------------------------

registers = model.Registers(TONES)
registers.write(model.tone_address('TONE_AID', TONES - 1), 0x12345)
check('last TONE_AID holds 16 bits', registers.tone_aid[TONES - 1], 0x2345)
try:
    registers.write(model.tone_address('TONE_FREQ', TONES), 1)
    past_last = 'written'
except ValueError:
    past_last = 'refused'
check('no TONE_FREQ past the last tone', past_last, 'refused')

# ---------------------------------------------------------------
# Status and interrupt
# ---------------------------------------------------------------

status = model.StatusRegister()
status.enable = 0x01
irq = [status.cycle(events=1), status.cycle(), status.cycle(clears=1), status.cycle(), status.cycle()]
check('irq one cycle behind STATUS', irq, [0, 1, 1, 0, 0])
status.cycle(events=1)
status.cycle(events=1, clears=1)
check('event in the clearing cycle', (status.status, status.cycle(), status.cycle()), (1, 1, 1))
status.cycle(clears=1)
status.cycle(events=1, clears=1)
check('event and clear of a clear bit', (status.status, status.cycle()), (1, 1))

# ---------------------------------------------------------------
# Result
# ---------------------------------------------------------------

if failures:
    print('%d checks failed at %d tones' % (len(failures), TONES))
    sys.exit(1)
print('all checks passed at %d tones' % TONES)
