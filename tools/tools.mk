SYNTH = gatesyn
PNR = laypnr

# gatesyn confines an SDC file to its own folder, and the constraints source the sign-off helper
SIGNOFF_SDC_DIR = /opt/signoff

# synthesis: tools/synth.tcl reads the flow's settings from the environment
define run_synth
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_LIB_FILES="$(SLOW_LIB) $(MACRO_LIB_FILES)" \
	RTL_FILES="$(RTL_FILES)" SYNTH_NETLIST=$(1) SYNTH_STAT=$(2) \
	$(SYNTH) tools/synth.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# clock tree options and hooks of laypnr
# Without -max_skew the tree builder trades skew for slack, which the insertion window leaves no
# room for.
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_sink_slew $(CTS_MAX_SINK_SLEW) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER)
export CTS_ESTIMATE_TCL = tools/hooks/cts_estimate.tcl
export POST_DETAIL_ROUTE_TCL = tools/hooks/post_route.tcl

# place and route: one stage script, its log
define run_pnr
	$(PNR) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# pins that laypnr's detailed router reports walled in by fixed wires, from its log, one a line
walled_pins = grep "DRT-9911" $(1) | sed 's/.*fixed wires: //' | tr ', ' '\n\n' | grep /
