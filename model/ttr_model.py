# ---------------------------------------------------------------
# ttr_model.py  Bit-exact reference model of ttr_monitor
# ---------------------------------------------------------------

import math
from collections import deque

MASK32 = 0xFFFFFFFF


# ---------------------------------------------------------------
# Number operators
# ---------------------------------------------------------------

def rhu(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, w):
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    return min(max(x, low), high)


def narrow(x, s, w):
    return sat(rhu(x, s), w)


def sgn(x):
    return 1 if x >= 0 else -1


def signed(x, w):
    x &= (1 << w) - 1
    return x - (1 << w) if x >> (w - 1) else x


# ---------------------------------------------------------------
# Sine table
# ---------------------------------------------------------------

SINE_TABLE = [math.floor(2047 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5)
              for k in range(256)]


def table_sine(p):
    quadrant = (p >> 8) & 3
    k = p & 255
    if quadrant == 0:
        return SINE_TABLE[k]
    if quadrant == 1:
        return SINE_TABLE[255 - k]
    if quadrant == 2:
        return -SINE_TABLE[k]
    return -SINE_TABLE[255 - k]


def sine(phase):
    return table_sine((phase >> 22) & 1023)


def cosine(phase):
    return table_sine((((phase >> 22) & 1023) + 256) & 1023)


# ---------------------------------------------------------------
# NCO and carrier mixer
# ---------------------------------------------------------------

def nco_step(phase, freq, correction):
    return (phase + freq + correction) & MASK32


def mix(x_i, x_q, phase):
    c = cosine(phase)
    s = sine(phase)
    yi = narrow(x_i * c + x_q * s, 15, 12)
    yq = narrow(x_q * c - x_i * s, 15, 12)
    return yi, yq


# ---------------------------------------------------------------
# Registers
# ---------------------------------------------------------------

REGISTER_ADDRESS = {
    'LOOP_LEN':       0x014,
    'DUMP_LOOPS':     0x018,
    'CARRIER_FREQ':   0x01C,
    'CARRIER_K1':     0x020,
    'CARRIER_K2':     0x024,
    'CARRIER_K3':     0x028,
    'CARRIER_SHIFT':  0x02C,
    'SUB_FREQ':       0x030,
    'SUB_K1':         0x034,
    'SUB_K2':         0x038,
    'SUB_SHIFT':      0x03C,
    'SYM_FREQ':       0x040,
    'SYM_K1':         0x044,
    'SYM_K2':         0x048,
    'SYM_SHIFT':      0x04C,
    'SOFT_SHIFT':     0x050,
    'SYNC_WINDOW':    0x054,
    'SYNC_THRESHOLD': 0x058,
    'POWER_SHIFT':    0x05C,
}

REGISTER_WIDTH = {
    'LOOP_LEN':       16,
    'DUMP_LOOPS':     8,
    'CARRIER_FREQ':   32,
    'CARRIER_K1':     16,
    'CARRIER_K2':     16,
    'CARRIER_K3':     16,
    'CARRIER_SHIFT':  5,
    'SUB_FREQ':       32,
    'SUB_K1':         16,
    'SUB_K2':         16,
    'SUB_SHIFT':      5,
    'SYM_FREQ':       32,
    'SYM_K1':         16,
    'SYM_K2':         16,
    'SYM_SHIFT':      5,
    'SOFT_SHIFT':     5,
    'SYNC_WINDOW':    10,
    'SYNC_THRESHOLD': 16,
    'POWER_SHIFT':    13,
    'TONE_FREQ':      32,
    'TONE_AID':       16,
}

SIGNED_GAINS = ('CARRIER_K1', 'CARRIER_K2', 'CARRIER_K3',
                'SUB_K1', 'SUB_K2', 'SYM_K1', 'SYM_K2')


def tone_address(name, j):
    offset = {'TONE_FREQ': 0x100, 'TONE_AID': 0x104}[name]
    return offset + 0x10 * j


class Registers:

    def __init__(self, tone_count):
        self.tone_count = tone_count
        self.value = {name: 0 for name in REGISTER_ADDRESS}
        self.value['LOOP_LEN'] = 1024
        self.value['DUMP_LOOPS'] = 16
        self.value['SYNC_THRESHOLD'] = 0xFFFF
        self.tone_freq = [0] * tone_count
        self.tone_aid = [0] * tone_count

    def write(self, address, data):
        data &= MASK32
        for name, reg_address in REGISTER_ADDRESS.items():
            if address == reg_address:
                self.value[name] = self.limit(name, data)
                return
        for j in range(self.tone_count):
            if address == tone_address('TONE_FREQ', j):
                self.tone_freq[j] = data
                return
            if address == tone_address('TONE_AID', j):
                self.tone_aid[j] = data & 0xFFFF
                return
        raise ValueError('no datapath register at 0x%03x' % address)

    @staticmethod
    def limit(name, data):
        if name == 'POWER_SHIFT':
            return data & 0x1F1F
        field = data & ((1 << REGISTER_WIDTH[name]) - 1)
        if name == 'LOOP_LEN' and field < 32:
            return 32
        if name == 'DUMP_LOOPS' and field == 0:
            return 1
        if name == 'SYM_FREQ' and field > 0x40000000:
            return 0x40000000
        return field

    def get(self, name):
        if name in SIGNED_GAINS:
            return signed(self.value[name], 16)
        return self.value[name]


# ---------------------------------------------------------------
# Viterbi decoder
# ---------------------------------------------------------------

def code_symbols(state_before, bit):
    p = state_before
    c1 = bit ^ (p >> 5 & 1) ^ (p >> 4 & 1) ^ (p >> 3 & 1) ^ (p & 1)
    c2 = 1 ^ bit ^ (p >> 4 & 1) ^ (p >> 3 & 1) ^ (p >> 1 & 1) ^ (p & 1)
    return c1, c2


def symbol_metric(q, c):
    return 3 - q if c == 0 else q + 4


# Branch code symbols per state and predecessor choice
BRANCH_CODE = [[code_symbols(2 * (s % 32) + choice, s >> 5) for choice in (0, 1)]
               for s in range(64)]


class ViterbiDecoder:

    def __init__(self, sync_window, sync_threshold):
        self.sync_window = sync_window
        self.sync_threshold = sync_threshold
        self.metric = [0] * 64
        self.decisions = []
        self.pair = []
        self.step = 0
        self.window_steps = 0
        self.window_sum = 0
        self.slip_after_step = set()
        self.discard_next = False
        self.slips = []
        self.normalizers = []
        self.bytes = []

    def push(self, q):
        if self.discard_next:
            self.discard_next = False
            return
        self.pair.append(q)
        if len(self.pair) == 2:
            self.trellis_step(self.pair[0], self.pair[1])
            self.pair = []

    def trellis_step(self, q1, q2):
        t = self.step

        # add, compare, select
        raw = [0] * 64
        decision = [0] * 64
        for s in range(64):
            p0 = 2 * (s % 32)
            c1, c2 = BRANCH_CODE[s][0]
            m0 = self.metric[p0] + symbol_metric(q1, c1) + symbol_metric(q2, c2)
            c1, c2 = BRANCH_CODE[s][1]
            m1 = self.metric[p0 + 1] + symbol_metric(q1, c1) + symbol_metric(q2, c2)
            if m1 < m0:
                raw[s] = m1
                decision[s] = 1
            else:
                raw[s] = m0
        normalizer = min(raw)
        self.metric = [sat(r - normalizer, 9) for r in raw]
        self.decisions.append(decision)
        self.normalizers.append(normalizer)

        # node-sync window
        if self.sync_window > 0:
            self.window_sum = min(self.window_sum + normalizer, 0xFFFF)
            self.window_steps += 1
            if self.window_steps == self.sync_window:
                if self.window_sum > self.sync_threshold:
                    self.slips.append(t)
                    self.slip_after_step.add(t + 1)
                self.window_steps = 0
                self.window_sum = 0
        if t in self.slip_after_step:
            self.slip_after_step.discard(t)
            self.discard_next = True

        # traceback
        if t % 32 == 31 and t >= 95:
            self.traceback(t)
        self.step += 1

    def traceback(self, t):
        best = min(range(64), key=lambda s: (self.metric[s], s))
        state = best
        bits = []
        for u in range(t, t - 96, -1):
            bits.append(state >> 5)
            state = ((state % 32) << 1) | self.decisions[u][state]
        bits.reverse()
        for i in range(4):
            byte = 0
            for bit in bits[8 * i:8 * i + 8]:
                byte = (byte << 1) | bit
            self.bytes.append(byte)


# ---------------------------------------------------------------
# Logger banks
# ---------------------------------------------------------------

class Logger:

    def __init__(self, group_size, bank_groups):
        self.group_size = group_size
        self.bank_groups = bank_groups
        self.banks = [[], []]
        self.memory = [[None] * (group_size * bank_groups) for _ in range(2)]
        self.full = [False, False]
        self.current = 0
        self.dropped = 0
        self.pending_release = set()

    def release(self, bank):
        self.pending_release.add(bank)

    def update(self, entries, release_in_cycle=()):
        for bank in self.pending_release:
            if self.full[bank]:
                self.full[bank] = False
                self.banks[bank] = []
        self.pending_release = set()

        # A release written in the cycle of the update waits for the next
        # one. It counts only for a bank that is full before this update,
        # because releasing a bank that is not full has no effect.
        for bank in release_in_cycle:
            if self.full[bank]:
                self.release(bank)

        if self.full[self.current]:
            self.dropped = min(self.dropped + 1, 0xFFFF)
            return 'dropped'
        slot = len(self.banks[self.current])
        self.banks[self.current].extend(entries)
        self.memory[self.current][slot:slot + len(entries)] = entries
        if len(self.banks[self.current]) == self.group_size * self.bank_groups:
            self.full[self.current] = True
            self.current ^= 1
            return 'full'
        return 'written'

    # A read in the cycle of a write to the same bank waits one cycle, so
    # it returns what the update has written. None stands for an entry
    # never written since reset.
    def read(self, bank, entry):
        return self.memory[bank][entry]

    def state(self):
        return (min(self.dropped, 0xFFFF) << 16 | self.current << 2
                | int(self.full[1]) << 1 | int(self.full[0]))


# ---------------------------------------------------------------
# Status and interrupt
# ---------------------------------------------------------------

class StatusRegister:

    def __init__(self):
        self.status = 0
        self.enable = 0
        self.irq = 0

    # One core cycle: an event and a clearing write of the same bit in
    # one cycle leave it set, and irq follows STATUS one cycle later.
    def cycle(self, events=0, clears=0):
        self.irq = int(self.status & self.enable != 0)
        self.status = (self.status & ~clears | events) & 0x7F
        return self.irq


# ---------------------------------------------------------------
# Block
# ---------------------------------------------------------------

class Result:

    def __init__(self):
        self.doppler = []
        self.state = []
        self.dumps = []
        self.power = []
        self.symbols = []
        self.bytes = []
        self.slips = []
        self.normalizers = []
        self.trace = {'carrier_error': [], 'costas_error': [], 'timing_error': [],
                      'symbol_end': [], 'dsym': [], 'is': []}


class TtrMonitor:

    def __init__(self, tone_count, writes):
        self.tone_count = tone_count
        self.regs = Registers(tone_count)
        for address, data in writes:
            self.regs.write(address, data)

    def run(self, samples):
        regs = self.regs
        tones = range(self.tone_count)
        result = Result()

        loop_len = regs.get('LOOP_LEN')
        dump_loops = regs.get('DUMP_LOOPS')
        carrier_freq = regs.get('CARRIER_FREQ')
        carrier_k1 = regs.get('CARRIER_K1')
        carrier_k2 = regs.get('CARRIER_K2')
        carrier_k3 = regs.get('CARRIER_K3')
        carrier_shift = regs.get('CARRIER_SHIFT')
        sub_freq = regs.get('SUB_FREQ')
        sub_k1 = regs.get('SUB_K1')
        sub_k2 = regs.get('SUB_K2')
        sub_shift = regs.get('SUB_SHIFT')
        sym_freq = regs.get('SYM_FREQ')
        sym_k1 = regs.get('SYM_K1')
        sym_k2 = regs.get('SYM_K2')
        sym_shift = regs.get('SYM_SHIFT')
        soft_shift = regs.get('SOFT_SHIFT')
        power_carrier_shift = regs.get('POWER_SHIFT') & 0x1F
        power_tone_shift = (regs.get('POWER_SHIFT') >> 8) & 0x1F
        tone_freq = regs.tone_freq
        tone_aid = regs.tone_aid

        decoder = ViterbiDecoder(regs.get('SYNC_WINDOW'), regs.get('SYNC_THRESHOLD'))

        # NCO phases and corrections in force
        carrier_phase = 0
        tone_phase = [0] * self.tone_count
        sub_phase = 0
        symbol_phase = 0
        carrier_correction = 0
        tone_correction = [0] * self.tone_count
        sub_correction = 0
        symbol_correction = 0
        pending_carrier = deque()
        pending_tone = deque()
        pending_demod = deque()

        # carrier loop state
        loop_i = 0
        loop_q = 0
        freq = 0
        rate = 0
        update = 0

        # dump state
        dump_i = 0
        dump_q = 0
        tone_i = [0] * self.tone_count
        tone_q = [0] * self.tone_count
        dump = 0

        # demodulator state
        symbol_i = 0
        symbol_q = 0
        mid_sum = 0
        mid_value = 0
        previous_dsym = 0
        sub_freq_state = 0
        sym_freq_state = 0

        for n, (x_i, x_q) in enumerate(samples):

            # corrections in force at sample n
            while pending_carrier and pending_carrier[0][0] <= n:
                carrier_correction = pending_carrier.popleft()[1]
            while pending_tone and pending_tone[0][0] <= n:
                tone_correction = pending_tone.popleft()[1]
            while pending_demod and pending_demod[0][0] <= n:
                _, sub_correction, symbol_correction = pending_demod.popleft()

            # carrier mixer
            yi, yq = mix(x_i, x_q, carrier_phase)

            # carrier and dump sums
            loop_i = sat(loop_i + yi, 32)
            loop_q = sat(loop_q + yq, 32)
            dump_i = sat(dump_i + yi, 40)
            dump_q = sat(dump_q + yq, 40)

            # tone correlators
            for j in tones:
                tone_i[j] = sat(tone_i[j] + yq * cosine(tone_phase[j]), 40)
                tone_q[j] = sat(tone_q[j] + yq * sine(tone_phase[j]), 40)

            # subcarrier mixer
            a = narrow(yq * sine(sub_phase), 11, 12)
            b = narrow(yq * cosine(sub_phase), 11, 12)

            # symbol timing
            increment = min(max(sym_freq + symbol_correction, 0), 1 << 30)
            next_symbol_phase = (symbol_phase + increment) & MASK32
            symbol_end = (symbol_phase >> 31) == 1 and (next_symbol_phase >> 31) == 0
            symbol_mid = (symbol_phase >> 31) == 0 and (next_symbol_phase >> 31) == 1

            # symbol integrators
            symbol_i = sat(symbol_i + a, 24)
            symbol_q = sat(symbol_q + b, 24)
            mid_sum = sat(mid_sum + a, 24)
            if symbol_mid:
                mid_value = mid_sum
                mid_sum = 0

            # symbol end, soft symbol and demodulator loops
            if symbol_end:
                dsym = symbol_i
                dq = symbol_q
                symbol_i = 0
                symbol_q = 0
                soft = narrow(dsym, soft_shift, 3)
                costas_error = narrow(sgn(dsym) * dq, sub_shift, 16)
                transition = (sgn(dsym) - sgn(previous_dsym)) // 2
                timing_error = narrow(transition * mid_value, sym_shift, 16)
                previous_dsym = dsym
                sub_freq_state = sat(sub_freq_state + costas_error * sub_k2, 32)
                sub_loop = sat(sub_freq_state + costas_error * sub_k1, 32)
                sym_freq_state = sat(sym_freq_state + timing_error * sym_k2, 32)
                sym_loop = sat(sym_freq_state + timing_error * sym_k1, 32)
                pending_demod.append((n + 12, sub_loop, sym_loop))
                result.symbols.append(soft)
                result.trace['costas_error'].append(costas_error)
                result.trace['timing_error'].append(timing_error)
                result.trace['symbol_end'].append(n)
                result.trace['dsym'].append(dsym)
                decoder.push(soft)

            # loop update
            if (n + 1) % loop_len == 0:
                update += 1
                error = narrow(loop_q, carrier_shift, 16)
                rate = sat(rate + error * carrier_k3, 32)
                freq = sat(freq + error * carrier_k2 + rate, 32)
                correction = sat(freq + error * carrier_k1, 32)
                aided = [narrow(correction * tone_aid[j], 24, 32) for j in tones]
                pending_carrier.append((n + 1 + 16, correction))
                pending_tone.append((n + 1 + 24, aided))
                result.doppler.append((freq, rate))
                result.state.append((correction, aided))
                result.trace['carrier_error'].append(error)
                result.trace['is'].append(loop_i)
                loop_i = 0
                loop_q = 0

                # dump and power
                if update % dump_loops == 0:
                    dump += 1
                    result.dumps.append((dump % 65536,
                                         [(tone_i[j], tone_q[j]) for j in tones]))
                    carrier_power = (narrow(dump_i, power_carrier_shift, 16) ** 2
                                     + narrow(dump_q, power_carrier_shift, 16) ** 2)
                    tone_power = [narrow(tone_i[j], power_tone_shift, 16) ** 2
                                  + narrow(tone_q[j], power_tone_shift, 16) ** 2
                                  for j in tones]
                    result.power.append((carrier_power, tone_power))
                    dump_i = 0
                    dump_q = 0
                    tone_i = [0] * self.tone_count
                    tone_q = [0] * self.tone_count

            # NCO phase advance
            carrier_phase = nco_step(carrier_phase, carrier_freq, carrier_correction)
            for j in tones:
                tone_phase[j] = nco_step(tone_phase[j], tone_freq[j], tone_correction[j])
            sub_phase = nco_step(sub_phase, sub_freq, sub_correction)
            symbol_phase = next_symbol_phase

        result.bytes = decoder.bytes
        result.slips = decoder.slips
        result.normalizers = decoder.normalizers
        return result
