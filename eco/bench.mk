# ----------------------------------------------------------------------------
# bench.mk
# Release 2.1 counter, shadow and ID benches
# ----------------------------------------------------------------------------

.PHONY: eco-bench eco-counter-bench eco-top-bench

ECO_BENCH_WORK    := build/eco/bench
ECO_BENCH_TIMEOUT := 120
ECO_VERILATOR      = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
                     -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# lines that only the frozen RTL gives
ECO_WRAP_LINE     := read 0000, expected ffff
ECO_ID_LINE       := read of 000 gave 55424401, expected 55424402
ECO_SNAPSHOT_LINE := read during a core reset, not the last snapshot
ECO_RELOAD_LINE   := reload acknowledge not seen within one round trip
ECO_HELD_LINE     := write held by a reload in flight when rst_core_n fell

# RTL files of the first design.json, then bench files of the second
ECO_BENCH_FILES    = python3 -c 'import json, sys; design, bench = (json.load(open(name)) for name in sys.argv[1:]); \
                     print(" ".join(design["files"] + bench["bench"]["files"]))'

eco-bench: eco-counter-bench eco-top-bench

CI_CHECKS += eco-counter-bench

# ----------------------------------------------------------------------------
# Build and judge
# ----------------------------------------------------------------------------

# $(call eco_bench_build,folder,verilator arguments)
define eco_bench_build
	rm -rf $(1)
	mkdir -p $(1)
	$(ECO_VERILATOR) --Mdir $(1)/obj -o bench $(2) > $(1)/build.log 2>&1 || \
	    { tail -n 20 $(1)/build.log; echo "$(1): bench did not build"; exit 1; }
endef

# Each run of a bench writes its own log in the bench's folder, run.log
# unless a name is given.
eco_bench_log = $(1)/$(or $(2),run).log

# $(call eco_bench_run,folder,plusargs[,log name]), from the project's root. A
# crash or a time-out fails the target whatever the bench printed.
define eco_bench_run
	timeout $(ECO_BENCH_TIMEOUT) $(1)/obj/bench +verilator+quiet $(2) > $(call eco_bench_log,$(1),$(3)) 2>&1 || \
	    { tail -n 20 $(call eco_bench_log,$(1),$(3)); echo "$(1): bench crashed or timed out"; exit 1; }
endef

# $(call eco_bench_pass,folder[,log name])
define eco_bench_pass
	@log=$(call eco_bench_log,$(1),$(2)); last=$$(grep -v '^- ' $$log | tail -n 1); echo "$$log: $$last"; \
	[ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log
endef

# $(call eco_bench_fail,folder,line that the failure must show[,log name])
define eco_bench_fail
	@log=$(call eco_bench_log,$(1),$(3)); last=$$(grep -v '^- ' $$log | tail -n 1); grep -m 2 -F '$(2)' $$log; \
	case "$$last" in \
	    "BENCH PASS") echo "$$log: passed on the frozen RTL, but must fail"; exit 1 ;; \
	    "BENCH FAIL"*) ;; \
	    *) echo "$$log: ended without a verdict: $$last"; exit 1 ;; \
	esac; \
	grep -q -F '$(2)' $$log || { echo "$$log: failed, but not with '$(2)'"; exit 1; }; \
	echo "$$log: $$last, failed as expected"
endef

# ----------------------------------------------------------------------------
# Counter and shadow units
# ----------------------------------------------------------------------------

# The release 2.1 counters hold at 0xFFFF, and the frozen ones wrap to 0. The
# release 2.1 snapshot keeps its value through a core reset, and the frozen
# one loads the cleared counters. The release 2.1 shadow acknowledges a
# reload in a core reset, and the frozen one only after the release. The
# frozen counter bench runs each test alone, so that each fails on its own.
eco-counter-bench: eco-sources
	$(call eco_bench_build,$(ECO_BENCH_WORK)/counter_patched,--top-module status_crossing_tb \
	    -y $(ECO_SOURCES)/rtl eco/status_crossing_tb.sv)
	$(call eco_bench_run,$(ECO_BENCH_WORK)/counter_patched,)
	$(call eco_bench_pass,$(ECO_BENCH_WORK)/counter_patched)

	$(call eco_bench_build,$(ECO_BENCH_WORK)/counter_frozen,--top-module status_crossing_tb \
	    -y rtl eco/status_crossing_tb.sv)
	$(call eco_bench_run,$(ECO_BENCH_WORK)/counter_frozen,+test=saturate,saturate)
	$(call eco_bench_fail,$(ECO_BENCH_WORK)/counter_frozen,$(ECO_WRAP_LINE),saturate)
	$(call eco_bench_run,$(ECO_BENCH_WORK)/counter_frozen,+test=snapshot_reset,snapshot_reset)
	$(call eco_bench_fail,$(ECO_BENCH_WORK)/counter_frozen,$(ECO_SNAPSHOT_LINE),snapshot_reset)

	$(call eco_bench_build,$(ECO_BENCH_WORK)/shadow_patched,--top-module config_shadow_tb \
	    -y $(ECO_SOURCES)/rtl eco/config_shadow_tb.sv)
	$(call eco_bench_run,$(ECO_BENCH_WORK)/shadow_patched,)
	$(call eco_bench_pass,$(ECO_BENCH_WORK)/shadow_patched)

	$(call eco_bench_build,$(ECO_BENCH_WORK)/shadow_frozen,--top-module config_shadow_tb \
	    -y rtl eco/config_shadow_tb.sv)
	$(call eco_bench_run,$(ECO_BENCH_WORK)/shadow_frozen,)
	$(call eco_bench_fail,$(ECO_BENCH_WORK)/shadow_frozen,$(ECO_RELOAD_LINE))

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

# The patched bench's registers and core_reset runs, on the patched RTL and
# on the frozen RTL, where registers must fail on ID and core_reset on the
# snapshot read in a core reset and on the write held over it. Each build
# takes about a minute.
eco-top-bench: eco-sources
	$(call eco_bench_build,$(ECO_BENCH_WORK)/top_patched,--top-module auriga_ubd_tb \
	    $$($(ECO_BENCH_FILES) $(ECO_SOURCES)/design.json $(ECO_SOURCES)/design.json) $(addprefix -v ,$(KIT_MODELS)))
	$(call eco_bench_run,$(ECO_BENCH_WORK)/top_patched,+test=registers +align=1 +period_ns=1)
	$(call eco_bench_pass,$(ECO_BENCH_WORK)/top_patched)
	$(call eco_bench_run,$(ECO_BENCH_WORK)/top_patched,+test=core_reset +align=3 +period_ns=1,core_reset)
	$(call eco_bench_pass,$(ECO_BENCH_WORK)/top_patched,core_reset)

	$(call eco_bench_build,$(ECO_BENCH_WORK)/top_frozen,--top-module auriga_ubd_tb \
	    $$($(ECO_BENCH_FILES) design.json $(ECO_SOURCES)/design.json) $(addprefix -v ,$(KIT_MODELS)))
	$(call eco_bench_run,$(ECO_BENCH_WORK)/top_frozen,+test=registers +align=1 +period_ns=1)
	$(call eco_bench_fail,$(ECO_BENCH_WORK)/top_frozen,$(ECO_ID_LINE))
	$(call eco_bench_run,$(ECO_BENCH_WORK)/top_frozen,+test=core_reset +align=3 +period_ns=1,core_reset)
	$(call eco_bench_fail,$(ECO_BENCH_WORK)/top_frozen,$(ECO_SNAPSHOT_LINE),core_reset)
	$(call eco_bench_fail,$(ECO_BENCH_WORK)/top_frozen,$(ECO_HELD_LINE),core_reset)
