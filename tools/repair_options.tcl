# laypnr's repair settings for the top, sourced ahead of each timing repair after placement
#
# The scan inputs of the far banks miss by more than any repair gains, and
# laypnr's repair then takes the whole clock for out of reach and stops early
# (RSZ-9960). -close_reachable has it close every other end.
set_opt_config -close_reachable 1
