# Release 1.2 recovery settings

# Guard bands on the flow's timer, from its difference to the sign-off timer on releases 1.0 and 1.1
set setup_guard 10.0
set hold_guard 10.0

# Slack above the guard that a cell needs for one Vt step, pass by pass
set swap_thresholds {400 300 200 150 100 75 50 35 25 15 10 5 0}
set passes_per_threshold 2
set takeback_margin 2.0

# Vt steps by master suffix, towards less leakage. SLVT cells step first and alone, because one SLVT to LVT step
# saves about ten times the leakage of an LVT to RVT step for a similar delay.
set vt_phases {{SL L} {SL L L R}}
