# Gannet-CFR tool commands

FLOW_THREADS ?= 4
FLOW_SYNTH = gatesyn tools/synth.tcl
FLOW_PNR = laypnr -exit -no_splash -threads $(FLOW_THREADS)
FLOW_VIEW = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(FLOW_THREADS)
FLOW_KLAYOUT = klayout -zz
FLOW_VIEW_HOOK = tools/handoff_timer.tcl
FLOW_SYNTH_AREA = gatesyn tools/synth_area.tcl
