# ---------------------------------------------------------------
# worst_paths_unclocked.sdc  Constraints without a clock
# ---------------------------------------------------------------

set_load 0.020 [all_outputs]
