# ----------------------------------------------------------------------------
# checks.mk
# Release 2.1 own checks on the ECO's layout
# ----------------------------------------------------------------------------

.PHONY: eco-own-checks

# ----------------------------------------------------------------------------
# Inputs and logs
# ----------------------------------------------------------------------------

# The ECO has no placement step of its own. Its final database holds the
# released placement with the new cells in former filler sites, so the
# floorplan and scan targets read it in place of 3_place.odb, and the
# patched synthesis in place of 1_2_yosys.v.
ECO_CHECK_DATABASE ?= $(LAYOUT_ECO_RESULTS)/6_final.odb
ECO_CHECK_NETLIST  ?= $(ECO_SYNTH_NETLIST)
ECO_CHECK_WORK     ?= $(FLOW_WORK)/eco/checks
ECO_CHECK_JOBS     ?= 4

ECO_CHECK_TARGETS   = check-floorplan check-floorplan-cases check-utilization check-vt-share check-engine-depth \
                      check-own-cases check-clock-tree check-clock-tree-cases check-netlist-reset \
                      check-netlist-latency check-scan-shift check-netlist-cases

# Each target is the release's own, run in a make of its own with these
# settings, so that no release log is written over. FLOW_WORK moves the flow
# logs, and the PLACED_ODB and SYNTH_NETLIST added to the end of the floorplan
# command take precedence over the release's. check-utilization reads
# SYNTH_NETLIST from the environment. The gate-level benches come from the
# patched copy.
ECO_CHECK_SETTINGS  = FLOW_WORK=$(ECO_CHECK_WORK) \
                      CHECK_FLOORPLAN='$(CHECK_FLOORPLAN) WORK_HOME=$(ECO_CHECK_WORK) \
                          PLACED_ODB=$(ECO_CHECK_DATABASE) SYNTH_NETLIST=$(ECO_CHECK_NETLIST)' \
                      CLOCK_DATABASE=$(ECO_CHECK_DATABASE) CLOCK_STAGE=eco \
                      DATABASE=$(ECO_CHECK_DATABASE) SYNTH_NETLIST=$(ECO_CHECK_NETLIST) \
                      OWN_LOGS=$(ECO_CHECK_WORK)/owncheck \
                      NETLIST=$(ECO_CHECK_DATABASE) NETLIST_WORK=$(ECO_CHECK_WORK)/netlist \
                      NETLIST_CHECK='python3 scripts/netlist_check.py --sources $(ECO_SOURCES) \
                          --netlist $(ECO_CHECK_DATABASE) --work $(ECO_CHECK_WORK)/netlist --jobs $(ECO_CHECK_JOBS)'

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every check runs even if an earlier one failed, and the target fails at
# the end. Each one's verdict, time and peak memory go to summary.txt.
eco-own-checks: eco-sources-current
	@for input in $(ECO_CHECK_DATABASE) $(ECO_CHECK_NETLIST); do \
	    test -s $$input || { echo "eco-own-checks: $$input is missing"; exit 1; }; \
	done
	@mkdir -p $(ECO_CHECK_WORK)
	@rm -f $(ECO_CHECK_WORK)/summary.txt
	@status=0; \
	for target in $(ECO_CHECK_TARGETS); do \
	    if /usr/bin/time -o $(ECO_CHECK_WORK)/time.txt -f "%e s, peak %M kB" \
	           $(MAKE) --no-print-directory $$target $(ECO_CHECK_SETTINGS); then \
	        verdict=passed; \
	    else \
	        verdict=FAILED; status=1; \
	    fi; \
	    printf "%-24s %-7s %s\n" $$target $$verdict "$$(tail -n 1 $(ECO_CHECK_WORK)/time.txt)" \
	        >> $(ECO_CHECK_WORK)/summary.txt; \
	done; \
	echo "own checks on $(ECO_CHECK_DATABASE):"; \
	cat $(ECO_CHECK_WORK)/summary.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Wires against the release
# ----------------------------------------------------------------------------

# The nets whose wires differ between the release's final DEF and the
# ECO's, signal and clock apart, and wire and vias by layer. The names go
# to wires_changed.txt beside the ECO's database.
.PHONY: report-eco-wires
report-eco-wires:
	python3 scripts/eco_wire_compare.py $(FLOW_RESULTS)/6_final.def $(LAYOUT_ECO_RESULTS)/6_final.def \
	    --changed $(LAYOUT_ECO_RESULTS)/wires_changed.txt
