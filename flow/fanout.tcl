# ----------------------------------------------------------------------------
# fanout.tcl
# Fanout bound for design repair
# ----------------------------------------------------------------------------

# Global routing estimates the slew of a net with many loads in a small
# box far too low: on run 17, data nets of 64 loads or more read up to 1.70
# times their estimate at SS after extraction (1.83 at FF), those of 16 to
# 31 loads at most 1.13. The flow's SDC sets no fanout limit, so placement
# repair left a BUFx10 driving 107 loads. Repair now splits every data net
# above the bound.
set_max_fanout $::env(MAX_DATA_FANOUT) [current_design]
