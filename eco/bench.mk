# ----------------------------------------------------------------------------
# bench.mk
# Release 2.0 counter and ID benches
# ----------------------------------------------------------------------------

.PHONY: eco-bench eco-counter-bench eco-top-bench

ECO_BENCH_WORK    := build/eco/bench
ECO_BENCH_TIMEOUT := 120
ECO_VERILATOR      = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
                     -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# lines that only the frozen RTL gives
ECO_WRAP_LINE     := read 0000, expected ffff
ECO_ID_LINE       := read of 000 gave 55424401, expected 55424402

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

# $(call eco_bench_run,folder,plusargs), from the project's root. A crash or
# a time-out fails the target whatever the bench printed.
define eco_bench_run
	timeout $(ECO_BENCH_TIMEOUT) $(1)/obj/bench +verilator+quiet $(2) > $(1)/run.log 2>&1 || \
	    { tail -n 20 $(1)/run.log; echo "$(1): bench crashed or timed out"; exit 1; }
endef

# $(call eco_bench_pass,folder)
define eco_bench_pass
	@last=$$(grep -v '^- ' $(1)/run.log | tail -n 1); echo "$(1): $$last"; \
	[ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/run.log
endef

# $(call eco_bench_fail,folder,line that the failure must show)
define eco_bench_fail
	@last=$$(grep -v '^- ' $(1)/run.log | tail -n 1); grep -m 2 -F '$(2)' $(1)/run.log; \
	case "$$last" in \
	    "BENCH PASS") echo "$(1): passed on the frozen RTL, but must fail"; exit 1 ;; \
	    "BENCH FAIL"*) ;; \
	    *) echo "$(1): ended without a verdict: $$last"; exit 1 ;; \
	esac; \
	grep -q -F '$(2)' $(1)/run.log || { echo "$(1): failed, but not with '$(2)'"; exit 1; }; \
	echo "$(1): $$last, failed as expected"
endef

# ----------------------------------------------------------------------------
# Counter unit
# ----------------------------------------------------------------------------

# The release 2.0 counters hold at 0xFFFF, and the frozen ones wrap to 0.
eco-counter-bench: eco-sources
	$(call eco_bench_build,$(ECO_BENCH_WORK)/counter_patched,--top-module status_crossing_tb \
	    -y $(ECO_SOURCES)/rtl eco/status_crossing_tb.sv)
	$(call eco_bench_run,$(ECO_BENCH_WORK)/counter_patched,)
	$(call eco_bench_pass,$(ECO_BENCH_WORK)/counter_patched)

	$(call eco_bench_build,$(ECO_BENCH_WORK)/counter_frozen,--top-module status_crossing_tb \
	    -y rtl eco/status_crossing_tb.sv)
	$(call eco_bench_run,$(ECO_BENCH_WORK)/counter_frozen,)
	$(call eco_bench_fail,$(ECO_BENCH_WORK)/counter_frozen,$(ECO_WRAP_LINE))

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

# The patched bench's registers run, on the patched RTL and on the frozen
# RTL, which must fail on ID. Each build takes about a minute.
eco-top-bench: eco-sources
	$(call eco_bench_build,$(ECO_BENCH_WORK)/top_patched,--top-module auriga_ubd_tb \
	    $$($(ECO_BENCH_FILES) $(ECO_SOURCES)/design.json $(ECO_SOURCES)/design.json) $(addprefix -v ,$(KIT_MODELS)))
	$(call eco_bench_run,$(ECO_BENCH_WORK)/top_patched,+test=registers +align=1 +period_ns=1)
	$(call eco_bench_pass,$(ECO_BENCH_WORK)/top_patched)

	$(call eco_bench_build,$(ECO_BENCH_WORK)/top_frozen,--top-module auriga_ubd_tb \
	    $$($(ECO_BENCH_FILES) design.json $(ECO_SOURCES)/design.json) $(addprefix -v ,$(KIT_MODELS)))
	$(call eco_bench_run,$(ECO_BENCH_WORK)/top_frozen,+test=registers +align=1 +period_ns=1)
	$(call eco_bench_fail,$(ECO_BENCH_WORK)/top_frozen,$(ECO_ID_LINE))
