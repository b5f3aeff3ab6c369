# ---------------------------------------------------------------
# revision2_change.tcl  Revision 2 mapped onto spare cells
# ---------------------------------------------------------------

# Each change names the spare cells that it uses by role, the net that
# each one drives and its inputs, and then the load pins that move to a
# new net. Net and instance names are release 1.3's routed netlist.
# metal_only.tcl picks the nearest group that still has those roles.

# ================================================================
# Stream FIFO rule
# ================================================================
# _01307_ is the inverted push of release 1.3 (byte_event and not
# full) and _01740_ the inverted drop (byte_event and full). A byte
# that arrives as one leaves a full FIFO is now pushed, and no drop is
# counted for it:
#   push_n = move ? not byte_event : push_n of release 1.3
#   drop_n = drop_n of release 1.3 or move
# _00796_ is move and _00797_ its inverse.
change fifo_rule {
  inv0  Y eco_byte_event_n {A u_viterbi.u_traceback.byte_event}
  mux2  X eco_push_n       {A0 _01307_ A1 eco_byte_event_n S _00796_}
  inv1  Y eco_drop         {A _01740_}
  nand2 Y eco_drop_n       {A eco_drop B _00797_}
} {
  eco_push_n {_39997_ A _40003_ A _40007_ B _41364_ B _41365_ A _77493_ A}
  eco_drop_n {rebuffer4236 A}
}

# ================================================================
# ID revision byte
# ================================================================
# The read data of the main registers is decoded from access address
# bits 3:0 where bits 11:4 are zero. The ID (index 0) and TONE_COUNT
# (index 1, 3) share their bit 0 term _23934_ (a3:a2 zero and a1 zero,
# into _62641_), and TONE_COUNT has its own bit 1 term _24064_ (into
# _62764_), which holds a0. Revision 2 (0x02) takes index 0 out of the
# first and adds it to the second. net8181 is ~a1, net7906 ~a0 and
# _01654_ is a3:a2 zero.
#   bit 0 term = _23934_ and not (a1:a0 zero)
#   bit 1 term = (a1:a0 zero) ? (a3:a2 zero) : _24064_
change id_revision {
  nand2 Y eco_id_low_nonzero {A net8181 B net7906}
  inv0  Y eco_id_low_zero    {A eco_id_low_nonzero}
  inv1  Y eco_id_bit0_term_n {A _23934_}
  nor2  Y eco_id_bit0_term   {A eco_id_bit0_term_n B eco_id_low_zero}
  mux2  X eco_id_bit1_term   {A0 _24064_ A1 _01654_ S eco_id_low_zero}
} {
  eco_id_bit0_term {_62641_ A}
  eco_id_bit1_term {_62764_ A}
}
