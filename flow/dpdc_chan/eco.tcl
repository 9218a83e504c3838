# dpdc_chan ECO margins that differ from settings.tcl
# Sourced by flow/common/eco_repair.tcl after the level's settings. The ECO stages stamp this file and
# the layout stages don't, so a change here reruns the ECO stages alone.

# Hold margin of 8 ps instead of 4
# On the partition, the ECO session's extraction gives the clk_orx port net less load than
# sign-off's (the port's driver 9.9 ps against 14.7 ps at FF), so the SDC's port budgets count from
# another register, and the session reads the input ports' shift-mode hold at FF 4.0 ps better than
# sign-off (obs_pop to pop +6.8 ps against +2.7 ps, release-1.0's partition). At the top the session
# picks sign-off's register and reads the same slack (-5.9 ps, rst_orx_n to orx_in_reset, release-1.0),
# so the top keeps 4 ps.
set eco_hold_margin_ps 8
