# ----------------------------------------------------------------------------
# layout.mk
# Release 2.1 functional ECO on the layout
# ----------------------------------------------------------------------------

.PHONY: eco-layout eco-layout-edit eco-layout-route eco-layout-finish

LAYOUT_ECO_WORK    = $(FLOW_WORK)/eco/layout
LAYOUT_ECO_RESULTS = $(LAYOUT_ECO_WORK)/results/asap7/auriga_ubd/base
LAYOUT_ECO_LOGS    = $(LAYOUT_ECO_WORK)/logs/asap7/auriga_ubd/base
LAYOUT_ECO_LISTS   = $(LAYOUT_ECO_RESULTS)/lists
LAYOUT_ECO_ROUNDS ?= 2

LAYOUT_ECO_ORFS    = $(ORFS) WORK_HOME=$(LAYOUT_ECO_WORK)
LAYOUT_ECO_TIME    = /usr/bin/time -a -o $(LAYOUT_ECO_LOGS)/5_eco_times.log -f "$$stem: %e s, peak %M kB"
LAYOUT_ECO_STEP    = $(LAYOUT_ECO_TIME) $(LAYOUT_ECO_ORFS) run RUN_LOG_NAME_STEM=$$stem

LAYOUT_ECO_SCRIPTS = flow/eco_functional.tcl flow/eco_functional_sites.tcl flow/eco_functional_route.tcl \
                     flow/eco_functional_repair.tcl flow/eco.tcl flow/eco_fill.tcl

# Route the edit named by $$base: every net again from the guides that the
# edit left (flow/eco_functional_route.tcl), which writes 5_2_eco.odb.
# About 30 minutes and 25 GB of detailed routing at twelve threads; a
# violation left stops the target.
LAYOUT_ECO_ROUTE   = stem=$${base}_route; \
                     $(LAYOUT_ECO_STEP) RUN_SCRIPT=$(CURDIR)/flow/eco_functional_route.tcl \
                         FUNCTIONAL_STEM=$$base > /dev/null || \
                         { grep -h "ERROR\|FLW-08[45][0-9]" $(LAYOUT_ECO_LOGS)/$$stem.log; exit 1; }; \
                     grep -h "FLW-085[35]" $(LAYOUT_ECO_LOGS)/$$stem.log

# The edit works on a copy of the release's final database in a flow folder
# of its own. The nets that it changes get new guides, every other net keeps
# the release's, and every net is routed again from them. The result is
# read one corner and mode a session as in
# 'make eco'. A slew or hold miss gets a repair round, routed the same way.
# Fill and the final steps follow as in 'make eco-finish'. Each session's
# time and peak memory go to 5_eco_times.log.
eco-layout: $(LAYOUT_ECO_RESULTS)/6_final.odb

$(LAYOUT_ECO_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/5_route.sdc $(LAYOUT_ECO_SCRIPTS) \
                                   constraints/func.sdc constraints/shift.sdc
	$(MAKE) --no-print-directory eco-layout-edit
	$(MAKE) --no-print-directory eco-layout-route
	$(MAKE) --no-print-directory eco-layout-finish

# The edit, on a fresh copy of the release's database. Its log names every
# added cell, removed filler and moved pin with its place.
eco-layout-edit:
	rm -rf $(LAYOUT_ECO_WORK)
	mkdir -p $(LAYOUT_ECO_RESULTS) $(LAYOUT_ECO_LOGS) $(LAYOUT_ECO_LISTS)
	cp $(FLOW_RESULTS)/6_final.odb $(LAYOUT_ECO_RESULTS)/5_0_release.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(LAYOUT_ECO_RESULTS)/5_1_grt.sdc
	@stem=5_1_functional; \
	$(LAYOUT_ECO_STEP) RUN_SCRIPT=$(CURDIR)/flow/eco_functional.tcl CORNERS= CORNER=WC > /dev/null || \
	    { grep -h "ERROR" $(LAYOUT_ECO_LOGS)/$$stem.log; exit 1; }; \
	grep -h "FLW-08[0-4][0-9]" $(LAYOUT_ECO_LOGS)/$$stem.log | cut -c1-200

# Routing, the lists and the repair rounds. A miss that remains after the
# last round is printed and left to sign-off, as in 'make eco'. Setup is
# not mended by a list: a negative setup slack in functional mode stops
# the target.
eco-layout-route:
	@base=5_1_functional; round=1; \
	while true; do \
	    $(LAYOUT_ECO_ROUTE); \
	    tag=$(LAYOUT_ECO_LISTS)/round$$round; \
	    stem=5_4_lists_$${round}_extract; \
	    $(LAYOUT_ECO_STEP) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_MODE=extract ECO_DATABASE=5_2_eco.odb \
	        ECO_SPEF=$$tag.spef > /dev/null || exit 1; \
	    for pass in "func WC SS" "func BC FF" "shift WC SS" "shift BC FF"; do \
	        set -- $$pass; stem=5_4_lists_$${round}_$$1_$$3; \
	        $(LAYOUT_ECO_STEP) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_MODE=list CORNERS= CORNER=$$2 \
	            ECO_DATABASE=5_2_eco.odb ECO_SPEF=$$tag.spef ECO_SDC=$(CURDIR)/constraints/$$1.sdc \
	            ECO_LABEL="functional round $$round $$1 $$3" ECO_LIST=$${tag}_$$1_$$3.txt > /dev/null & \
	    done; \
	    status=0; for job in 1 2 3 4; do wait -n || status=1; done; [ $$status = 0 ] || exit 1; \
	    grep -h "FLW-098[0-2]" $(LAYOUT_ECO_LOGS)/5_4_lists_$${round}_*_[SF][SF].log; \
	    if grep -h "FLW-0982" $(LAYOUT_ECO_LOGS)/5_4_lists_$${round}_func_*.log | grep -q "setup worst -"; then \
	        echo "eco-layout: setup missed after the edit, which the lists do not mend"; exit 1; \
	    fi; \
	    lists="$${tag}_func_SS.txt $${tag}_func_FF.txt $${tag}_shift_SS.txt $${tag}_shift_FF.txt"; \
	    due=$$(awk '$$1 == "slew" || $$1 == "clock" || ($$1 == "hold" && $$3 < 0)' $$lists | wc -l); \
	    [ $$due = 0 ] && break; \
	    if [ $$round -gt $(LAYOUT_ECO_ROUNDS) ]; then \
	        echo "eco-layout: after $(LAYOUT_ECO_ROUNDS) repair rounds these remain:"; \
	        awk '$$1 == "slew" || $$1 == "clock" || ($$1 == "hold" && $$3 < 0)' $$lists; break; \
	    fi; \
	    base=5_2_repair$$round; stem=$$base; \
	    $(LAYOUT_ECO_STEP) RUN_SCRIPT=$(CURDIR)/flow/eco_functional_repair.tcl CORNERS= CORNER=WC \
	        FUNCTIONAL_ROUND=$$round FUNCTIONAL_LISTS="$$lists" > /dev/null || exit 1; \
	    grep -h "FLW-08[34][0-9]" $(LAYOUT_ECO_LOGS)/$$stem.log | cut -c1-200; \
	    round=$$((round + 1)); \
	done

eco-layout-finish:
	stem=5_3_fillcell; $(LAYOUT_ECO_STEP) RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl
	stem=5_6_final; $(LAYOUT_ECO_TIME) $(LAYOUT_ECO_ORFS) do-5_route do-5_route.sdc do-finish do-gds
	cat $(LAYOUT_ECO_LOGS)/5_eco_times.log
	test -s $(LAYOUT_ECO_RESULTS)/6_final.gds
	test -s $(LAYOUT_ECO_RESULTS)/6_final.odb

# Hand-off views of the ECO's final database and GDS, written and read back
# as in 'make handoff', to a folder of their own.
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF=$(CURDIR)/build/handoff/$(RUN)_eco \
	    HANDOFF_ODB=$(LAYOUT_ECO_RESULTS)/6_final.odb HANDOFF_GDS=$(LAYOUT_ECO_RESULTS)/6_final.gds
