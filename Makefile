# ----------------------------------------------------------------------------
# Makefile
# Build, flow and check targets for Auriga-UBD
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

FLOW_HOME    ?= /opt/orfs/flow
RUN          ?= base
NUM_CORES    ?= 8
FLOW_WORK    := $(CURDIR)/build/flow/$(RUN)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/auriga_ubd/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/auriga_ubd/base

# The platform overwrites DONT_USE_CELLS in its own config.mk, so the list goes
# on the command line. DFFHQx4 has no scan twin.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
                NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place cts shift-hold route eco eco-finish finish outline check-floorplan check-floorplan-cases check-clock-tree check-clock-tree-cases report-clock-nets report-hold-cells report-data-nets report-hold-crossings report-clock-power check-clock-power-cases check-eco-balance-cases cases cases-current bench-lint ci signoff

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Placement, then the checks that stop CI: a name in the constraints that
# matches nothing, an untimed endpoint, an illegal macro or a loose supply.
place:
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_check.tcl RUN_LOG_NAME_STEM=3_6_place_check \
	    CHECK_SDC=$(CURDIR)/constraints/func.sdc

# The tree, then hold repair in shift mode on the tree's database, which
# takes its place as the input of global routing.
cts:
	$(ORFS) cts
	$(MAKE) shift-hold

shift-hold: $(FLOW_RESULTS)/4_2_shift_hold.odb

$(FLOW_RESULTS)/4_2_shift_hold.odb: $(FLOW_RESULTS)/4_1_cts.odb flow/shift_hold.tcl constraints/shift.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	test -s $@
	cp $@ $(FLOW_RESULTS)/4_cts.odb

route:
	$(ORFS) route

# Post-route fixes for what extraction finds, in rounds (flow/eco.tcl). A
# round extracts the database, lists what each mode misses at SS and at FF,
# each in a session with one corner loaded, as sign-off times them, and edits
# and routes again where a list holds anything. The first round mends every
# listed endpoint, those within the hold margin too; a later round runs only
# for a miss (a pin over its slew limit or a negative hold slack), up to
# ECO_ROUNDS edits. In the first round whose lists hold no slew or clock-pin
# miss, so that the clock pins are as they will stay, the functional lists'
# domain arrivals also set the balance stages (flow/eco_balance.py), once:
# the window and insertion limits are then judged on extracted wires, as
# they are measured after routing. The last lists time the result. Each
# session's time and peak memory go to 5_2_eco_times.log.
ECO_ROUNDS ?= 3
ECO_WORK    = $(FLOW_RESULTS)/eco
ECO_PASS    = /usr/bin/time -a -o $(FLOW_LOGS)/5_2_eco_times.log -f "$$stem: %e s, peak %M kB" \
              $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$$stem

eco: $(FLOW_RESULTS)/5_2_eco.odb

$(FLOW_RESULTS)/5_2_eco.odb: $(FLOW_RESULTS)/5_2_route.odb flow/eco.tcl flow/eco_balance.py \
                             constraints/func.sdc constraints/shift.sdc
	rm -rf $(ECO_WORK) $@ $(FLOW_LOGS)/5_2_eco*
	mkdir -p $(ECO_WORK) $(FLOW_LOGS)
	@database=5_2_route.odb; round=1; balanced=0; \
	while true; do \
	    tag=$(ECO_WORK)/round$$round; \
	    stem=5_2_eco_$${round}_extract; \
	    $(ECO_PASS) ECO_MODE=extract ECO_DATABASE=$$database ECO_SPEF=$$tag.spef > /dev/null || exit 1; \
	    for pass in "func WC SS" "func BC FF" "shift WC SS" "shift BC FF"; do \
	        set -- $$pass; stem=5_2_eco_$${round}_$$1_$$3; \
	        $(ECO_PASS) ECO_MODE=list CORNERS= CORNER=$$2 ECO_DATABASE=$$database ECO_SPEF=$$tag.spef \
	            ECO_SDC=$(CURDIR)/constraints/$$1.sdc ECO_LABEL="round $$round $$1 $$3" \
	            ECO_LIST=$${tag}_$$1_$$3.txt > /dev/null & \
	    done; \
	    status=0; for job in 1 2 3 4; do wait -n || status=1; done; [ $$status = 0 ] || exit 1; \
	    grep -h "FLW-098[012]" $(FLOW_LOGS)/5_2_eco_$${round}_*_[SF][SF].log; \
	    lists="$${tag}_func_SS.txt $${tag}_func_FF.txt $${tag}_shift_SS.txt $${tag}_shift_FF.txt"; \
	    if [ $$balanced = 0 ] && grep -qh "^\(slew\|clock\) " $$lists; then \
	        echo "ECO: round $$round lists slew or clock-pin misses, balance left to a later round"; \
	    elif [ $$balanced = 0 ]; then \
	        $(PYTHON_EXE) flow/eco_balance.py $${tag}_func_SS.txt $${tag}_func_FF.txt > $${tag}_balance.txt || exit 1; \
	        cat $${tag}_balance.txt; lists="$$lists $${tag}_balance.txt"; balanced=1; \
	    fi; \
	    if [ $$round = 1 ]; then due=$$(awk '$$1 != "domain"' $$lists | wc -l); \
	    else due=$$(awk '$$1 != "domain" && ($$1 != "hold" || $$3 < 0)' $$lists | wc -l); fi; \
	    [ $$due = 0 ] && break; \
	    if [ $$round -gt $(ECO_ROUNDS) ]; then \
	        echo "ECO: after $(ECO_ROUNDS) rounds these remain:"; cat $$lists; break; \
	    fi; \
	    stem=5_2_eco_$$round; \
	    $(ECO_PASS) ECO_MODE=edit CORNERS= CORNER=WC ECO_DATABASE=$$database ECO_ROUND=$$round \
	        ECO_LISTS="$$lists" > /dev/null || exit 1; \
	    grep -h "FLW-09\(7[6-9]\|8[4-9]\|9[01]\)" $(FLOW_LOGS)/$$stem.log | cut -c1-200; \
	    database=5_2_eco.odb; round=$$((round + 1)); \
	done; \
	if [ $$database = 5_2_route.odb ]; then echo "ECO: no edit made, 5_2_route.odb passed on"; cp $(FLOW_RESULTS)/5_2_route.odb $@; fi; \
	cat $(FLOW_LOGS)/5_2_eco_times.log
	test -s $@

eco-finish: $(FLOW_RESULTS)/5_2_eco.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=5_3_fillcell
	$(ORFS) do-5_route do-5_route.sdc do-finish do-gds

finish:
	$(ORFS) finish

# Floorplan and scan targets on the placed block
CHECK_FLOORPLAN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
                  PLACED_ODB=$(FLOW_RESULTS)/3_place.odb SYNTH_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v

check-floorplan:
	$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan CHECK_EDIT=

# Each case spoils the placed block and must be reported.
check-floorplan-cases:
	@for edit in tests/cases/floorplan/*.tcl; do \
	    $(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_$$(basename $$edit .tcl) \
	        CHECK_EDIT=$(CURDIR)/$$edit 2>&1 | grep -E '^FAIL|FLOORPLAN CHECK' || true; \
	    grep -q 'FLOORPLAN CHECK FAILED' $(FLOW_LOGS)/check_$$(basename $$edit .tcl).log || \
	        { echo "$$edit: not reported"; exit 1; }; \
	done

# Clock-tree window, insertion and skew, one corner loaded at a time
CLOCK_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_STAGE    ?= final
CHECK_CLOCK_TREE = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl \
                   CHECK_SDC=$(CURDIR)/constraints/func.sdc CORNERS=

check-clock-tree:
	@status=0; \
	$(CHECK_CLOCK_TREE) CORNER=WC CHECK_DATABASE=$(CLOCK_DATABASE) CHECK_LABEL="$(CLOCK_STAGE) SS" \
	    RUN_LOG_NAME_STEM=clock_tree_$(CLOCK_STAGE)_ss CHECK_EDIT= || status=1; \
	$(CHECK_CLOCK_TREE) CORNER=BC CHECK_DATABASE=$(CLOCK_DATABASE) CHECK_LABEL="$(CLOCK_STAGE) FF" \
	    RUN_LOG_NAME_STEM=clock_tree_$(CLOCK_STAGE)_ff CHECK_EDIT= || status=1; \
	exit $$status

# Estimated against routed delay of every clock net, one corner (WC or BC);
# an empty CLOCK_SPEF extracts the routed wires again.
CLOCK_NETS_CORNER ?= WC
CLOCK_SPEF        ?=

report-clock-nets:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_net_delays.tcl CHECK_SDC=$(CURDIR)/constraints/func.sdc \
	    CORNERS= CORNER=$(CLOCK_NETS_CORNER) CHECK_DATABASE=$(CLOCK_DATABASE) CHECK_SPEF=$(CLOCK_SPEF) \
	    CHECK_LABEL="$(CLOCK_STAGE) $(if $(filter BC,$(CLOCK_NETS_CORNER)),FF,SS)" \
	    RUN_LOG_NAME_STEM=clock_nets_$(CLOCK_STAGE)_$(if $(filter BC,$(CLOCK_NETS_CORNER)),ff,ss)

# Clock power at TT by domain and part (scripts/clock_power_parts.py): the
# clock cells of the final database against the sign-off run's power table
CLOCK_POWER_DIR ?= $(CURDIR)/build/signoff/auriga_ubd/power

report-clock-power:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_cells.tcl CORNERS= CORNER=TC \
	    CHECK_SDC=$(CURDIR)/constraints/func.sdc CHECK_DATABASE=$(FLOW_RESULTS)/6_final.odb \
	    RUN_LOG_NAME_STEM=clock_cells > /dev/null
	python3 scripts/clock_power_parts.py $(FLOW_LOGS)/clock_cells.log $(CLOCK_POWER_DIR) "$(RUN)"

# Each bad input must stop the breakdown with an error.
check-clock-power-cases:
	@for log in tests/cases/clock_power/*.log; do \
	    if python3 scripts/clock_power_parts.py $$log tests/cases/clock_power/instances.tsv > /dev/null 2>&1; then \
	        echo "$$log: not reported"; exit 1; \
	    else echo "$$log: reported"; fi; \
	done

# The ECO's balance plan on run 19's routed arrivals, and two lists that
# must stop it
check-eco-balance-cases:
	@python3 flow/eco_balance.py tests/cases/eco_balance/run19_routed.txt 2>/dev/null | \
	    diff - tests/cases/eco_balance/run19_routed.plan && echo "run19_routed: plan as expected"
	@for list in missing_corner short_line; do \
	    if python3 flow/eco_balance.py tests/cases/eco_balance/$$list.txt > /dev/null 2>&1; then \
	        echo "$$list: not reported"; exit 1; \
	    else echo "$$list: reported"; fi; \
	done

# Hold buffers and cell area after each stage that repairs hold
HOLD_STAGES = 4_1_cts 4_2_shift_hold 5_1_grt 6_final

report-hold-cells:
	@for stage in $(HOLD_STAGES); do \
	    HOLD_DATABASE=$(FLOW_RESULTS)/$$stage.odb openroad -threads 1 -no_splash -exit \
	        scripts/hold_cells.tcl < /dev/null 2>&1 | grep -E 'hold buffers|rror' || exit 1; \
	done

# Global-route estimate against sign-off extraction: data-net slew and hold
# loss, each mode and corner loaded alone
DATA_NETS_SPEF ?= $(CURDIR)/build/signoff/auriga_ubd/parasitics

report-data-nets:
	@for mode in func shift; do for corner in WC BC; do \
	    label=$$( [ $$corner = WC ] && echo SS || echo FF ); \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/data_net_estimates.tcl CORNERS= CORNER=$$corner \
	        CHECK_SDC=$(CURDIR)/constraints/$$mode.sdc CHECK_DATABASE=$(FLOW_RESULTS)/5_1_grt.odb \
	        CHECK_SPEF=$(DATA_NETS_SPEF)/$$label.spef CHECK_LABEL="$$mode $$label" \
	        RUN_LOG_NAME_STEM=data_nets_$${mode}_$$label > /dev/null || exit 1; \
	    grep -E "^$$mode $$label:" $(FLOW_LOGS)/data_nets_$${mode}_$$label.log || exit 1; \
	done; done

# Hold buffers by launch and capture clock, on the final database at FF, in
# four sessions that share the buffers
report-hold-crossings:
	@for slice in 0 1 2 3; do \
	    $(ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/scripts/hold_crossings.tcl CORNERS= CORNER=BC \
	        CHECK_SDC=$(CURDIR)/constraints/func.sdc CHECK_DATABASE=$(FLOW_RESULTS)/6_final.odb \
	        CHECK_SPEF=$(DATA_NETS_SPEF)/FF.spef CHECK_LABEL="func FF" CHECK_SLICE=$$slice/4 \
	        RUN_LOG_NAME_STEM=hold_crossings_func_FF_$$slice > /dev/null & \
	done; status=0; for job in 1 2 3 4; do wait -n || status=1; done; \
	grep -hE "^func FF: " $(FLOW_LOGS)/hold_crossings_func_FF_[0-3].log | awk \
	    '/hold buffers/ { total += $$3; lost += $$6; next } { key = $$3 " " $$4 " " $$5; sum[key] += $$6 } \
	     END { printf "func FF: %d hold buffers, %d on no timed path\n", total, lost; \
	           for (key in sum) printf "func FF: %-28s %6d\n", key, sum[key] }' | sort; exit $$status

# The bad cases move one SRAM clock pin, and then one east output register's
# clock pin, to the tree's root, ahead of every flop. The first must be
# reported as a window miss at FF, the second as a port-register miss.
check-clock-tree-cases:
	-$(CHECK_CLOCK_TREE) CORNER=BC CHECK_DATABASE=$(CLOCK_DATABASE) CHECK_LABEL="bad case" \
	    RUN_LOG_NAME_STEM=clock_tree_bad CHECK_EDIT=$(CURDIR)/tests/cases/clock_tree/early_sram.tcl \
	    2>&1 | grep -E 'FAIL'
	grep -q 'FAIL bad case: window' $(FLOW_LOGS)/clock_tree_bad.log || \
	    { echo "tests/cases/clock_tree/early_sram.tcl: not reported"; exit 1; }
	-$(CHECK_CLOCK_TREE) CORNER=BC CHECK_DATABASE=$(CLOCK_DATABASE) CHECK_LABEL="bad case" \
	    RUN_LOG_NAME_STEM=clock_tree_bad_port CHECK_EDIT=$(CURDIR)/tests/cases/clock_tree/early_output_register.tcl \
	    2>&1 | grep -E 'FAIL'
	grep -q 'FAIL bad case: port registers' $(FLOW_LOGS)/clock_tree_bad_port.log || \
	    { echo "tests/cases/clock_tree/early_output_register.tcl: not reported"; exit 1; }

# Core outline from the synthesized netlist; rerun after an RTL change and
# commit flow/outline.mk until RTL freeze.
outline: synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=outline \
	    OUTLINE_FILE=$(CURDIR)/flow/outline.mk

# Gate-level checks on a database or Verilog netlist, in Icarus
NETLIST       ?= $(FLOW_RESULTS)/6_final.odb
NETLIST_WORK  ?= $(CURDIR)/build/netlist/$(RUN)
NETLIST_CHECK  = python3 scripts/netlist_check.py --netlist $(NETLIST) --work $(NETLIST_WORK) --jobs 4

.PHONY: check-netlist-reset check-netlist-latency check-scan-shift check-netlist-cases

check-netlist-reset:
	$(NETLIST_CHECK) reset

check-netlist-latency:
	$(NETLIST_CHECK) latency

check-scan-shift:
	$(NETLIST_CHECK) scan

# Each case spoils the netlist or the expectation and must fail for the
# reason it names.
check-netlist-cases:
	@mkdir -p $(NETLIST_WORK)/cases
	@for case in tests/cases/netlist/*.case; do \
	    name=$$(basename $$case .case); \
	    $(NETLIST_CHECK) $$(awk '$$1 == "check" { print $$2 }' $$case) --case $$case \
	        --name cases/$$name --expect-fail > $(NETLIST_WORK)/cases/$$name.log 2>&1; \
	    status=$$?; tail -n 1 $(NETLIST_WORK)/cases/$$name.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# ----------------------------------------------------------------------------
# Model, bench and continuous integration
# ----------------------------------------------------------------------------

cases:
	python3 model/make_cases.py
	python3 model/make_extra_cases.py

# RTL and bench from design.json, linted together as Verilator builds them
DESIGN_FILES = $(shell python3 -c 'import json; d = json.load(open("design.json")); \
                 print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_TOP    = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

KIT_MODELS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench-lint:
	verilator --lint-only --timing -Wall -Wno-fatal --top-module $(BENCH_TOP) \
	    $(DESIGN_FILES) $(addprefix -v ,$(KIT_MODELS))

# The committed cases must be exactly what the model writes.
cases-current: cases
	git diff --exit-code --stat -- tests/cases

# Source checks that run one after another beside the flow. The included
# makefiles add their own.
CI_CHECKS = bench-lint check-clock-power-cases check-eco-balance-cases

# Checks whose time-outs leave little margin run after the sign-off command's
# mutants, not beside them: a survivor proof that takes 75 s alone hit its
# 120 s time-out beside them on a loaded machine.
CI_TIMED_CHECKS =

# Parts that don't need each other run side by side, each with its own log
# and wall time under build/ci. Once the block is placed, 'make place' runs
# beside the other checks of the placed block: it finds the placement done
# and runs only its own check. A part that an earlier failure left out is
# listed as not run, and fails CI like a failed one.
CI_LOGS  = $(CURDIR)/build/ci

# The sign-off command's source checks run during synthesis, which takes one
# core, and CI_CHECKS, which take up to three. They get the rest.
CI_JOBS := $(shell cores=$$(nproc); echo $$(( cores > 7 ? cores - 5 : 2 )))
CI_PARTS = synth floorplan place place-check early check-floorplan check-floorplan-cases \
           cases-current signoff $(CI_CHECKS) $(CI_TIMED_CHECKS)

CI_PART  = part() { \
               local name=$$1 start=$$(date +%s) result=passed; shift; \
               "$$@" > $(CI_LOGS)/$$name.log 2>&1 < /dev/null || result=FAILED; \
               printf "%-24s %6d s %6d s   %s\n" $$name $$((start - begin)) $$(($$(date +%s) - start)) $$result | \
                   tee -a $(CI_LOGS)/times.log; \
               [ $$result = passed ]; \
           }

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); begin=$$(date +%s); $(CI_PART); \
	{ part synth $(MAKE) --no-print-directory synth && \
	  part floorplan $(MAKE) --no-print-directory floorplan && \
	  part place $(ORFS) place && \
	  { part place-check $(MAKE) --no-print-directory place & \
	    part early signoff run signoff/auriga_ubd.toml --early $(FLOW_RESULTS)/3_place.odb & \
	    part check-floorplan $(MAKE) --no-print-directory check-floorplan & \
	    part check-floorplan-cases $(MAKE) --no-print-directory check-floorplan-cases & \
	    wait; }; } & \
	{ part cases-current $(MAKE) --no-print-directory cases-current && \
	  part signoff signoff run signoff/auriga_ubd.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS); \
	  for target in $(CI_TIMED_CHECKS); do part $$target $(MAKE) --no-print-directory $$target; done; } & \
	for target in $(CI_CHECKS); do part $$target $(MAKE) --no-print-directory $$target; done; \
	wait; \
	status=0; \
	for name in $(CI_PARTS); do \
	    if ! grep -q "^$$name " $(CI_LOGS)/times.log; then \
	        printf "%-24s %20s%s\n" $$name "" "not run" >> $(CI_LOGS)/times.log; status=1; \
	    elif grep -q "^$$name .*FAILED$$" $(CI_LOGS)/times.log; then \
	        echo "---- $$name failed, end of build/ci/$$name.log"; tail -n 30 $(CI_LOGS)/$$name.log; status=1; \
	    fi; \
	done; \
	printf "%-24s %6d s\n" total $$(($$(date +%s) - begin)) >> $(CI_LOGS)/times.log; \
	grep "^SIGNOFF" $(CI_LOGS)/*.log | sed 's|^$(CI_LOGS)/||; s|\.log:|: |'; echo; \
	printf "%-24s %8s %8s   %s\n" part start wall result; cat $(CI_LOGS)/times.log; \
	exit $$status

# Rate and constellation of full-length 5.12 Msym/s bursts in the model, on
# one core, written to build/study: with the stimulus's balanced symbols, then
# with independent ones. Run the script with --count for another number of
# bursts.
.PHONY: burst-study

burst-study:
	python3 model/burst_study.py --symbols balanced
	python3 model/burst_study.py --symbols independent

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every result from a clean checkout: the whole flow to GDS, the sign-off
# command on all of it, and the project's own checks with their bad cases.
# Each step runs even if an earlier check failed; the target fails at the end.
OWN_TARGETS = check-floorplan check-floorplan-cases check-utilization check-vt-share \
              check-engine-depth check-own-cases check-clock-tree check-clock-tree-cases report-clock-nets report-hold-cells \
              check-netlist-reset check-netlist-latency check-scan-shift check-netlist-cases

# The release 2.1 ECO follows on the release's final database. Steps that
# don't need each other's results run side by side, each with its own log
# under build/logs/$(RUN), within the machine's memory: the patched synthesis
# beside the release flow, the release's own checks beside its sign-off, and
# the ECO's own checks and hand-off views beside its sign-off. The ECO's layout runs alone: its
# routing holds about 25 GB (25.3 GB in the post-route ECO stage of run 27),
# and the release's sign-off held up to 21.7 GB beside it in run 30 (summed
# from a process sampler), which together can pass the machine's 47 GB.
# A sampler writes the memory in use every 10 s, with each step's start and
# end, to build/logs/$(RUN)/memory.log.
SIGNOFF_LOGS = $(CURDIR)/build/logs/$(RUN)
SIGNOFF_MARK = echo "$$(date +%s) \# $$1" >> $(SIGNOFF_LOGS)/memory.log

signoff: cases-current
	$(MAKE) eco-sources
	@mkdir -p $(SIGNOFF_LOGS); status=0; : > $(SIGNOFF_LOGS)/memory.log; \
	mark() { $(SIGNOFF_MARK); }; \
	{ while sleep 10; do \
	      echo "$$(date +%s) $$(awk '/^MemTotal/ {t = $$2} /^MemAvailable/ {a = $$2} END {printf "%.1f GB", (t - a) / 1048576}' /proc/meminfo)"; \
	  done >> $(SIGNOFF_LOGS)/memory.log; } & sampler=$$!; \
	mark "flow and patched synthesis start"; \
	$(MAKE) eco-synth > $(SIGNOFF_LOGS)/eco_synth.log 2>&1 & synth=$$!; \
	{ $(MAKE) cts && $(ORFS) $(FLOW_RESULTS)/5_2_route.odb && $(MAKE) eco-finish; } || { wait $$synth; kill $$sampler; exit 1; }; \
	mark "flow end; release sign-off and own checks start"; \
	{ $(MAKE) check-clock-tree CLOCK_DATABASE=$(FLOW_RESULTS)/4_cts.odb CLOCK_STAGE=cts || echo FAILED; \
	  for target in $(OWN_TARGETS); do $(MAKE) $$target || echo FAILED; done; } > $(SIGNOFF_LOGS)/own.log 2>&1 & \
	own=$$!; \
	signoff run signoff/auriga_ubd.toml -D run=$(RUN) -j $(NUM_CORES) --record > $(SIGNOFF_LOGS)/signoff.log 2>&1 || status=1; \
	mark "release sign-off end"; cat $(SIGNOFF_LOGS)/signoff.log; \
	synth_ok=1; wait $$synth || { tail -n 20 $(SIGNOFF_LOGS)/eco_synth.log; status=1; synth_ok=0; }; \
	eco=1; if [ $$synth_ok = 1 ]; then \
	    mark "ECO layout start"; \
	    $(MAKE) eco-layout > $(SIGNOFF_LOGS)/eco_layout.log 2>&1 && eco=0; \
	    mark "ECO layout end"; tail -n 40 $(SIGNOFF_LOGS)/eco_layout.log; \
	fi; [ $$eco = 0 ] || status=1; \
	if [ $$eco = 0 ]; then \
	    $(MAKE) eco-own-checks > $(SIGNOFF_LOGS)/eco_own.log 2>&1 & eco_own=$$!; \
	    $(MAKE) eco-handoff > $(SIGNOFF_LOGS)/eco_handoff.log 2>&1 & eco_handoff=$$!; \
	    $(MAKE) --no-print-directory report-eco-wires > $(SIGNOFF_LOGS)/eco_wires.log 2>&1 || status=1; \
	    mark "ECO sign-off and own checks start"; \
	    signoff run $(ECO_SIGNOFF) -D run=$(RUN) -j $(NUM_CORES) --record > $(SIGNOFF_LOGS)/eco_signoff.log 2>&1 || status=1; \
	    mark "ECO sign-off end"; \
	    wait $$eco_own || status=1; mark "ECO own checks end"; \
	    wait $$eco_handoff || status=1; mark "ECO hand-off views end"; \
	    cat $(SIGNOFF_LOGS)/eco_signoff.log; tail -n 20 $(SIGNOFF_LOGS)/eco_own.log; tail -n 1 $(SIGNOFF_LOGS)/eco_handoff.log; \
	fi; \
	wait $$own; grep -q "^FAILED" $(SIGNOFF_LOGS)/own.log && status=1; \
	mark "own checks end"; kill $$sampler; \
	grep -E "CHECK (PASSED|FAILED)|CHECK .*(PASS|FAIL)$$|^CASE|not reported|^FAILED" $(SIGNOFF_LOGS)/own.log; \
	awk '$$3 == "GB" && $$2 > peak {peak = $$2} END {print "memory peak: " peak " GB"}' $(SIGNOFF_LOGS)/memory.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Targets that the sign-off command does not measure, on the final database
# unless DATABASE names others. check-utilization reports every stage listed.
DATABASE  ?= $(FLOW_RESULTS)/6_final.odb
OPENROAD  ?= openroad
OWN_LOGS  := $(CURDIR)/build/owncheck
OWN_CHECK  = $(OPENROAD) -no_splash -exit -threads 2

.PHONY: check-utilization check-vt-share check-engine-depth check-own-cases

# one database after another, each with its own log
define own_check
	@mkdir -p $(OWN_LOGS)
	@for odb in $(DATABASE); do \
	    log=$(OWN_LOGS)/$(1)_$$(basename $$odb .odb).log; \
	    DATABASE=$$odb CHECK_EDIT= $(OWN_CHECK) $(CURDIR)/scripts/check_$(1).tcl 2>&1 | tee $$log || exit 1; \
	    grep -q 'CHECK PASSED' $$log || exit 1; \
	done
endef

check-utilization:
	$(call own_check,utilization)

check-vt-share:
	$(call own_check,vt_share)

check-engine-depth:
	$(call own_check,engine_depth)

# Each case spoils the database and must be reported as a failed check, not
# as a crash.
check-own-cases:
	@mkdir -p $(OWN_LOGS)
	@for check in utilization vt_share engine_depth; do \
	    for edit in tests/cases/$$check/*.tcl; do \
	        log=$(OWN_LOGS)/case_$$(basename $$edit .tcl).log; \
	        DATABASE=$(firstword $(DATABASE)) CHECK_EDIT=$(CURDIR)/$$edit \
	            $(OWN_CHECK) $(CURDIR)/scripts/check_$$check.tcl > $$log 2>&1; \
	        grep -E '^FAIL|CHECK (PASSED|FAILED)' $$log; \
	        grep -q 'CHECK FAILED' $$log || { echo "$$edit: not reported"; exit 1; }; \
	    done; \
	done

# ----------------------------------------------------------------------------
# Release 2.1: functional ECO on the released layout
# ----------------------------------------------------------------------------

include eco/eco.mk eco/bench.mk eco/layout.mk eco/checks.mk

# ----------------------------------------------------------------------------
# Surviving mutants
# ----------------------------------------------------------------------------

include tests/survivors.mk

CI_TIMED_CHECKS += survivor-benches

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views of the final database for chip integration, written to HANDOFF and
# never committed. Each is read back once by the tool that will use it, and
# the target fails on a missing or empty view or a failed read.
HANDOFF       ?= $(CURDIR)/build/handoff/$(RUN)
HANDOFF_ODB   ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS   ?= $(patsubst %.odb,%.gds,$(HANDOFF_ODB))
HANDOFF_VIEWS  = auriga_ubd.gds auriga_ubd.lef auriga_ubd_ss.lib auriga_ubd_tt.lib auriga_ubd_ff.lib \
                 auriga_ubd.v auriga_ubd_pwr.v auriga_ubd.spef auriga_ubd_func.sdc auriga_ubd_shift.sdc \
                 pin_table.rst
HANDOFF_RUN    = $(ORFS) run LOG_DIR=$(HANDOFF)/logs HANDOFF_DIR=$(HANDOFF) HANDOFF_DATABASE=$(HANDOFF_ODB)
PYTHON_EXE    ?= python3

.PHONY: handoff handoff-views handoff-readback

handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-readback

# One session for each corner's Liberty, and one for each mode's SDC.
handoff-views:
	@test -s $(HANDOFF_ODB) || { echo "$(HANDOFF_ODB): no final database"; exit 1; }
	@test -s $(HANDOFF_GDS) || { echo "$(HANDOFF_GDS): no final GDS"; exit 1; }
	mkdir -p $(HANDOFF)/logs
	rm -f $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	cp $(HANDOFF_GDS) $(HANDOFF)/auriga_ubd.gds
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=views_ss \
	    CORNER=WC CORNERS= HANDOFF_CORNER=ss HANDOFF_PHYSICAL=1 HANDOFF_SDC=$(CURDIR)/constraints/func.sdc
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=views_tt \
	    CORNER=TC CORNERS= HANDOFF_CORNER=tt HANDOFF_PHYSICAL=0 HANDOFF_SDC=$(CURDIR)/constraints/func.sdc
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=views_ff \
	    CORNER=BC CORNERS= HANDOFF_CORNER=ff HANDOFF_PHYSICAL=0 HANDOFF_SDC=$(CURDIR)/constraints/func.sdc
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_func \
	    HANDOFF_MODE=func HANDOFF_SDC=$(CURDIR)/constraints/func.sdc
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_shift \
	    HANDOFF_MODE=shift HANDOFF_SDC=$(CURDIR)/constraints/shift.sdc
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/pin_table.tcl RUN_LOG_NAME_STEM=pin_table \
	    PIN_TABLE=$(HANDOFF)/pin_table.rst

# Every read runs, and the target fails at the end if any failed.
handoff-readback:
	@status=0; \
	for view in $(HANDOFF_VIEWS); do \
	    test -s $(HANDOFF)/$$view || { echo "FAIL $$view: missing or empty"; status=1; }; \
	done; \
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_readback.tcl RUN_LOG_NAME_STEM=readback_abstract \
	    HANDOFF_CHECK=abstract || status=1; \
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/scripts/handoff_readback.tcl RUN_LOG_NAME_STEM=readback_netlist \
	    HANDOFF_CHECK=netlist CORNER=WC CORNERS= || status=1; \
	DESIGN_NAME=auriga_ubd HANDOFF_DIR=$(HANDOFF) yosys -q -c scripts/handoff_supply.tcl \
	    2>&1 | tee $(HANDOFF)/logs/readback_supply.log || status=1; \
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF)/auriga_ubd.gds $(HANDOFF)/auriga_ubd.lef auriga_ubd \
	    2>&1 | tee $(HANDOFF)/logs/readback_gds.log || status=1; \
	cd $(HANDOFF) && ls -l $(HANDOFF_VIEWS) 2>&1 | tee logs/sizes.txt; \
	[ $$status -eq 0 ] && echo "HANDOFF PASSED ($(HANDOFF))" || echo "HANDOFF FAILED ($(HANDOFF))"; \
	exit $$status
