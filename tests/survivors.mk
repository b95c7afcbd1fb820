# ----------------------------------------------------------------------------
# survivors.mk
# Unit benches and proofs for the surviving mutants
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c

SURVIVOR_MK             := $(lastword $(MAKEFILE_LIST))
SURVIVOR_TESTS          := tests/survivors
SURVIVOR_PATCHES        := $(SURVIVOR_TESTS)/mutants
SURVIVOR_WORK           := build/survivors
SURVIVOR_TIMEOUT        := 120
SURVIVOR_ENGINE_TIMEOUT := 1500
SURVIVOR_KIT            := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

SURVIVOR_VERILATOR       = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
                           -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
SURVIVOR_YOSYS           = timeout $(SURVIVOR_TIMEOUT) yosys -q -l

SURVIVORS := 1 7 17 91 95 96 105 111

.PHONY: survivor-benches $(addprefix survivor-,$(SURVIVORS))

# Each survivor runs in its own make, with its output in its own log, and
# the last line of that log is its verdict. Every survivor runs even if an
# earlier one fails.
survivor-benches:
	@mkdir -p $(SURVIVOR_WORK); status=0; \
	for number in $(SURVIVORS); do \
	    log=$(SURVIVOR_WORK)/survivor$$number.log; \
	    $(MAKE) --no-print-directory -f $(SURVIVOR_MK) survivor-$$number > $$log 2>&1 || status=1; \
	    verdict=$$(grep '^survivor ' $$log | tail -n 1); \
	    echo "$${verdict:-survivor $$number: no verdict, see $$log}"; \
	    [ -n "$$verdict" ] || status=1; \
	done; \
	[ $$status = 0 ] && echo "SURVIVOR CHECKS PASSED" || echo "SURVIVOR CHECKS FAILED"; \
	exit $$status

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# $(call survivor_copy,patch name): the RTL with one patch applied
define survivor_copy
	rm -rf $(SURVIVOR_WORK)/$(1)
	mkdir -p $(SURVIVOR_WORK)/$(1)
	cp -r rtl $(SURVIVOR_WORK)/$(1)/
	patch --fuzz=0 -p1 -d $(SURVIVOR_WORK)/$(1) < $(SURVIVOR_PATCHES)/$(1).patch
endef

# $(call survivor_bench,folder,RTL folder,bench): build and run a unit bench
# from the project's root. The verdict is the last line that the run prints;
# a failed build, a crash or a time-out gives none.
define survivor_bench
	rm -rf $(1)
	mkdir -p $(1)
	$(SURVIVOR_VERILATOR) --Mdir $(1)/obj -o bench --top-module $(3) -y $(2) $(SURVIVOR_TESTS)/$(3).sv \
	    > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; echo "$(1): bench did not build"; exit 1; }
	timeout $(SURVIVOR_TIMEOUT) $(1)/obj/bench +verilator+quiet > $(1)/run.log 2>&1 || \
	    { tail -n 20 $(1)/run.log; echo "$(1): bench crashed or timed out"; exit 1; }
	grep -v '^- ' $(1)/run.log | tail -n 1 > $(1)/verdict
	grep -q 'BENCH FAIL' $(1)/run.log && echo "BENCH FAIL" > $(1)/verdict || true
	cat $(1)/verdict
endef

# $(call survivor_miter,folder,patch name,module): the frozen module and its
# patched copy, renamed with a _mutant suffix, for a miter
define survivor_miter
	rm -rf $(1)
	mkdir -p $(1)
	sed 's/^module $(3) /module $(3)_mutant /' $(SURVIVOR_WORK)/$(2)/rtl/$(3).sv > $(1)/$(3)_mutant.sv
endef

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------

# The busy lane's start frame is checked while the other lane is given out
# with frames that differ from it in every bit.
survivor-95:
	$(call survivor_copy,mutant95)
	$(call survivor_bench,$(SURVIVOR_WORK)/frozen/lane_allocator_tb,rtl,lane_allocator_tb)
	$(call survivor_bench,$(SURVIVOR_WORK)/mutant95/lane_allocator_tb,$(SURVIVOR_WORK)/mutant95/rtl,lane_allocator_tb)
	@frozen=$$(cat $(SURVIVOR_WORK)/frozen/lane_allocator_tb/verdict); \
	mutant=$$(cat $(SURVIVOR_WORK)/mutant95/lane_allocator_tb/verdict); \
	echo "survivor 95, lane_allocator: lane_allocator_tb gives $$frozen on the frozen RTL, $$mutant on the mutant"; \
	[ "$$frozen" = "BENCH PASS" ] && [ "$$mutant" = "BENCH FAIL" ]

# A short burst leaves the reader behind the second burst's envelope. The
# symbol pass may read only the words that some symbol needs.
survivor-7:
	$(call survivor_copy,mutant7)
	$(call survivor_bench,$(SURVIVOR_WORK)/frozen/classifier_tb,rtl,classifier_tb)
	$(call survivor_bench,$(SURVIVOR_WORK)/mutant7/classifier_tb,$(SURVIVOR_WORK)/mutant7/rtl,classifier_tb)
	@frozen=$$(cat $(SURVIVOR_WORK)/frozen/classifier_tb/verdict); \
	mutant=$$(cat $(SURVIVOR_WORK)/mutant7/classifier_tb/verdict); \
	echo "survivor 7, classifier: classifier_tb gives $$frozen on the frozen RTL, $$mutant on the mutant"; \
	[ "$$frozen" = "BENCH PASS" ] && [ "$$mutant" = "BENCH FAIL" ]

# Each symbol's four interpolator inputs are checked against the capture's
# samples at index - 1 to index + 2, with the envelope and the symbol
# positions worked out in the bench.
survivor-111:
	$(call survivor_copy,mutant111)
	$(call survivor_bench,$(SURVIVOR_WORK)/frozen/classifier_interp_tb,rtl,classifier_interp_tb)
	$(call survivor_bench,$(SURVIVOR_WORK)/mutant111/classifier_interp_tb,$(SURVIVOR_WORK)/mutant111/rtl,classifier_interp_tb)
	@frozen=$$(cat $(SURVIVOR_WORK)/frozen/classifier_interp_tb/verdict); \
	mutant=$$(cat $(SURVIVOR_WORK)/mutant111/classifier_interp_tb/verdict); \
	echo "survivor 111, classifier: classifier_interp_tb gives $$frozen on the frozen RTL, $$mutant on the mutant"; \
	[ "$$frozen" = "BENCH PASS" ] && [ "$$mutant" = "BENCH FAIL" ]

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# Induction on a miter of the frozen module and its mutant, from a start of
# zeros. Each proof is also run with a change that does reach the ports,
# and there it must fail.
SURVIVOR_PROOF_DONE := Induction step proven: SUCCESS!
SURVIVOR_PROOF_FAIL := model found for base case: FAIL!

# Registers that the two allocators must share, as induction hypotheses
SURVIVOR_ALLOCATOR_STATE := event_taken taken_start taken_channel taken_frame channel_held channel_lane \
                            push_waiting queue_count queue_lane
SURVIVOR_ALLOCATOR_PROOF  = read_slang rtl/lane_allocator.sv $(1)/lane_allocator_mutant.sv \
                                $(SURVIVOR_TESTS)/lane_allocator_miter.sv --top lane_allocator_miter; \
                            hierarchy -top lane_allocator_miter; proc; flatten; memory; opt -full; \
                            sat -tempinduct -set-init-zero -maxsteps 8 -prove differ 0 \
                                $(foreach register,$(SURVIVOR_ALLOCATOR_STATE),-prove u_frozen.$(register) u_mutant.$(register))

# The start frame of a lane may differ only before the lane's first
# allocation. Mutant 95 changes a given lane's copy and must be refuted.
survivor-1:
	$(call survivor_copy,mutant1)
	$(call survivor_copy,mutant95)
	$(call survivor_miter,$(SURVIVOR_WORK)/proof1,mutant1,lane_allocator)
	$(call survivor_miter,$(SURVIVOR_WORK)/proof1/control,mutant95,lane_allocator)
	-$(SURVIVOR_YOSYS) $(SURVIVOR_WORK)/proof1/proof.log \
	    -p "$(call SURVIVOR_ALLOCATOR_PROOF,$(SURVIVOR_WORK)/proof1)" > /dev/null
	-$(SURVIVOR_YOSYS) $(SURVIVOR_WORK)/proof1/control/proof.log \
	    -p "$(call SURVIVOR_ALLOCATOR_PROOF,$(SURVIVOR_WORK)/proof1/control)" > /dev/null
	@proof=undecided; control="not refuted"; \
	grep -q -F '$(SURVIVOR_PROOF_DONE)' $(SURVIVOR_WORK)/proof1/proof.log && proof=proved; \
	grep -q -F '$(SURVIVOR_PROOF_FAIL)' $(SURVIVOR_WORK)/proof1/control/proof.log && control=refuted; \
	echo "survivor 1, lane_allocator: $$proof equal at the ports but for lanes not yet given, control mutant 95 $$control"; \
	[ $$proof = proved ] && [ "$$control" = refuted ]

# clkgen gives the clocks, so the clk_quarter flops change only on the
# clk_core edges where quarter rises. Those flops become clk_core logic that
# watches quarter for its rising edge (clk2fflogic on them alone), and every
# other flop steps once per clk_core edge.
SURVIVOR_STREAM_PROOF = read_slang $(1)/kit_buffer.v rtl/clkgen.sv rtl/clock_mux.sv rtl/clock_buffer.sv \
                            rtl/synchronizer.sv rtl/bin_stream.sv $(1)/bin_stream_mutant.sv \
                            $(SURVIVOR_TESTS)/bin_stream_miter.sv --top bin_stream_miter; \
                        hierarchy -top bin_stream_miter; proc; flatten; memory; opt -full; \
                        clk2fflogic w:u_clkgen.quarter %co:+[CLK] t:* %i; opt -full; \
                        sat -tempinduct -set-init-zero -maxsteps $(2) -prove differ 0

# the kit's buffer model alone, without the primitives that follow it
SURVIVOR_KIT_BUFFER = sed -n '/^module BUFx4_ASAP7_75t_R /,/^endmodule/p' $(SURVIVOR_KIT) > $(1)/kit_buffer.v

# The control takes the bins at the end of phase 1. Its first difference
# lies some fifty clk_core cycles after the start, beyond the reset
# stretch, so it is given more steps.
survivor-96:
	$(call survivor_copy,mutant96)
	$(call survivor_copy,visible96)
	$(call survivor_miter,$(SURVIVOR_WORK)/proof96,mutant96,bin_stream)
	$(call survivor_miter,$(SURVIVOR_WORK)/proof96/control,visible96,bin_stream)
	$(call SURVIVOR_KIT_BUFFER,$(SURVIVOR_WORK)/proof96)
	$(call SURVIVOR_KIT_BUFFER,$(SURVIVOR_WORK)/proof96/control)
	test -s $(SURVIVOR_WORK)/proof96/kit_buffer.v
	-$(SURVIVOR_YOSYS) $(SURVIVOR_WORK)/proof96/proof.log \
	    -p "$(call SURVIVOR_STREAM_PROOF,$(SURVIVOR_WORK)/proof96,24)" > /dev/null
	-$(SURVIVOR_YOSYS) $(SURVIVOR_WORK)/proof96/control/proof.log \
	    -p "$(call SURVIVOR_STREAM_PROOF,$(SURVIVOR_WORK)/proof96/control,64)" > /dev/null
	@proof=undecided; control="not refuted"; \
	grep -q -F '$(SURVIVOR_PROOF_DONE)' $(SURVIVOR_WORK)/proof96/proof.log && proof=proved; \
	grep -q -F '$(SURVIVOR_PROOF_FAIL)' $(SURVIVOR_WORK)/proof96/control/proof.log && control=refuted; \
	echo "survivor 96, bin_stream: $$proof equal at the ports under clkgen's clocks, control $$control"; \
	[ $$proof = proved ] && [ "$$control" = refuted ]

# The engine's proof takes about ten minutes, more than this target's
# budget, so survivor-proof-91 runs it on its own.
survivor-91:
	$(call survivor_copy,mutant91)
	$(call survivor_copy,visible91)
	@echo "survivor 91, fft_engine: proof not run here, make survivor-proof-91 runs it"

.PHONY: survivor-proof-91

# Both engines read one free word per store and cycle in place of the cut
# stores. Resets last two cycles or more. Every register pair is a
# hypothesis, and the write stage and the store address and data that it
# loads may differ in the reset cycles alone.
SURVIVOR_ENGINE_FILES = rtl/fft_engine.sv rtl/butterfly.sv rtl/booth_product_sum.sv rtl/carry_save_tree.sv \
                        rtl/product_pair.sv rtl/twiddle_rom.sv rtl/serial_divider.sv rtl/cordic.sv rtl/sram_256x64.sv
SURVIVOR_ENGINE_CUT   = delete t:fakeram_256x64; \
                        $(foreach store,0 1 2 3,connect -set u_mutant.u_store[$(store)].u_store.rdata \
                            u_frozen.u_store[$(store)].u_store.rdata;)
SURVIVOR_ENGINE_PROOF = read_slang -I $(1) $(SURVIVOR_ENGINE_FILES) $(1)/fft_engine_mutant.sv \
                            $(SURVIVOR_TESTS)/fft_engine_miter.sv --top fft_engine_miter; \
                        hierarchy -top fft_engine_miter; proc; flatten; $(SURVIVOR_ENGINE_CUT) memory; opt -full; \
                        sat -tempinduct -set-init-zero -maxsteps 3 -prove differ 0 -prove store_differ 0 \
                            -prove tag_differ 0 -prove state_differ 0 -prove reset_differ 0

# register pairs from the named flops of one engine, arrays whole, and the
# tag stages one by one
define survivor_engine_registers
	echo "  assign state_differ = 1'b0;" > $(1)/fft_engine_registers.svh
	timeout $(SURVIVOR_TIMEOUT) yosys -q -p "read_slang -I $(1) $(SURVIVOR_ENGINE_FILES) \
	    $(SURVIVOR_TESTS)/fft_engine_miter.sv --top fft_engine; hierarchy -top fft_engine; proc; flatten; memory; opt -full; \
	    tee -q -o $(1)/flops.txt select -list t:*dff* %x:+[Q] w:* %i"
	sed 's|^[^/]*/||' $(1)/flops.txt | grep -E '^[A-Za-z_]' | sed -E 's/^([A-Za-z_][A-Za-z0-9_]*)\[[0-9]+\]$$/\1/' | sort -u | \
	    grep -v -x -E 'tag_pipe|store_addr|store_wdata' | \
	    awk 'BEGIN { printf "  assign state_differ = 1\047b0" } \
	         { printf "\n                      || (u_frozen.%s != u_mutant.%s)", $$0, $$0 } \
	         END { for (n = 0; n < 14; n++) if (n != 7) \
	                   printf "\n                      || (u_frozen.tag_pipe[%d] != u_mutant.tag_pipe[%d])", n, n; \
	               print ";" }' > $(1)/fft_engine_registers.svh
	test $$(grep -c 'u_frozen' $(1)/fft_engine_registers.svh) -gt 100
endef

# The control resets eng_rd_addr to 1, which shows at the port.
survivor-proof-91:
	$(call survivor_copy,mutant91)
	$(call survivor_copy,visible91)
	$(call survivor_miter,$(SURVIVOR_WORK)/proof91,mutant91,fft_engine)
	$(call survivor_miter,$(SURVIVOR_WORK)/proof91/control,visible91,fft_engine)
	$(call survivor_engine_registers,$(SURVIVOR_WORK)/proof91)
	cp $(SURVIVOR_WORK)/proof91/fft_engine_registers.svh $(SURVIVOR_WORK)/proof91/control/
	-timeout $(SURVIVOR_ENGINE_TIMEOUT) yosys -q -l $(SURVIVOR_WORK)/proof91/proof.log \
	    -p "$(call SURVIVOR_ENGINE_PROOF,$(SURVIVOR_WORK)/proof91)" > /dev/null
	-timeout $(SURVIVOR_ENGINE_TIMEOUT) yosys -q -l $(SURVIVOR_WORK)/proof91/control/proof.log \
	    -p "$(call SURVIVOR_ENGINE_PROOF,$(SURVIVOR_WORK)/proof91/control)" > /dev/null
	@proof=undecided; control="not refuted"; \
	grep -q -F '$(SURVIVOR_PROOF_DONE)' $(SURVIVOR_WORK)/proof91/proof.log && proof=proved; \
	grep -q -F '$(SURVIVOR_PROOF_FAIL)' $(SURVIVOR_WORK)/proof91/control/proof.log && control=refuted; \
	echo "survivor 91, fft_engine: $$proof equal at the ports for resets of two cycles or more, control $$control"; \
	[ $$proof = proved ] && [ "$$control" = refuted ]

# ----------------------------------------------------------------------------
# Survivor 17
# ----------------------------------------------------------------------------

# The mutant takes the frozen copy's twiddle products and bin squares, which
# the miter justifies. The window coefficients stay logic (-norom), because
# as a ROM their read would be registered apart from sample_position, and
# that register would be free in the induction step.
SURVIVOR_CHANNELIZER_FILES = rtl/channelizer.sv rtl/fft_sdf_stage.sv rtl/fft_twiddle.sv
SURVIVOR_CHANNELIZER_CUT   = $(foreach part,u_twiddle.rounded_re u_twiddle.rounded_im square_re square_im,\
                                 connect -set u_mutant.$(part) u_frozen.$(part);)
SURVIVOR_CHANNELIZER_PROOF = read_slang $(SURVIVOR_CHANNELIZER_FILES) $(1)/channelizer_mutant.sv \
                                 $(SURVIVOR_TESTS)/channelizer_miter.sv --top channelizer_miter; \
                             hierarchy -top channelizer_miter; proc; flatten; $(SURVIVOR_CHANNELIZER_CUT) \
                             memory -norom -nordff; opt -full; \
                             sat -tempinduct -set-init-zero -maxsteps 2 -prove differ 0 -prove limit_differ 0 \
                                 -prove state_differ 0 -prove order_fault 0 -prove range_fault 0
SURVIVOR_CHANNELIZER_PORTS = read_slang $(SURVIVOR_CHANNELIZER_FILES) $(1)/channelizer_mutant.sv \
                                 $(SURVIVOR_TESTS)/channelizer_miter.sv --top channelizer_miter; \
                             hierarchy -top channelizer_miter; proc; flatten; $(SURVIVOR_CHANNELIZER_CUT) \
                             memory -norom -nordff; opt -full; \
                             sat -tempinduct -set-init-zero -maxsteps 3 -prove differ 0

# The relation control subtracts the half LSB in the rounding of the real
# part, so a bin with a real part of 0 reads -1. Its first bin leaves the
# pipeline some twenty cycles after the start, beyond a short base case, so
# it is refuted on the limited words. The port control resets bin_index to
# 1, and only the port comparison is proved on it.
survivor-17:
	$(call survivor_copy,mutant17)
	$(call survivor_copy,visible17)
	$(call survivor_copy,visible17_port)
	$(call survivor_miter,$(SURVIVOR_WORK)/proof17,mutant17,channelizer)
	$(call survivor_miter,$(SURVIVOR_WORK)/proof17/control,visible17,channelizer)
	$(call survivor_miter,$(SURVIVOR_WORK)/proof17/port,visible17_port,channelizer)
	-$(SURVIVOR_YOSYS) $(SURVIVOR_WORK)/proof17/proof.log \
	    -p "$(call SURVIVOR_CHANNELIZER_PROOF,$(SURVIVOR_WORK)/proof17)" > /dev/null
	-$(SURVIVOR_YOSYS) $(SURVIVOR_WORK)/proof17/control/proof.log \
	    -p "$(call SURVIVOR_CHANNELIZER_PROOF,$(SURVIVOR_WORK)/proof17/control)" > /dev/null
	-$(SURVIVOR_YOSYS) $(SURVIVOR_WORK)/proof17/port/proof.log \
	    -p "$(call SURVIVOR_CHANNELIZER_PORTS,$(SURVIVOR_WORK)/proof17/port)" > /dev/null
	@proof=undecided; control="not refuted"; port="not refuted"; \
	grep -q -F '$(SURVIVOR_PROOF_DONE)' $(SURVIVOR_WORK)/proof17/proof.log && proof=proved; \
	grep -q -F '$(SURVIVOR_PROOF_FAIL)' $(SURVIVOR_WORK)/proof17/control/proof.log && control=refuted; \
	grep -q -F '$(SURVIVOR_PROOF_FAIL)' $(SURVIVOR_WORK)/proof17/port/proof.log && port=refuted; \
	echo "survivor 17, channelizer: $$proof equal at the ports, relation control $$control, port control $$port"; \
	[ $$proof = proved ] && [ "$$control" = refuted ] && [ "$$port" = refuted ]

# ----------------------------------------------------------------------------
# Survivor 105
# ----------------------------------------------------------------------------

# The proof covers the whole engine, as for survivor 91, so
# survivor-proof-105 runs it on its own.
survivor-105:
	$(call survivor_copy,mutant105)
	$(call survivor_copy,visible105)
	@echo "survivor 105, fft_engine: proof not run here, make survivor-proof-105 runs it"

.PHONY: survivor-proof-105

# best_value and the CORDIC's data registers are left out of the register
# pairs. The miter relates them to best_score instead.
SURVIVOR_CORDIC_DATA := x y angle subtract x_term y_term angle_term x_carry y_carry angle_carry
SURVIVOR_105_UNPAIRED := best_value $(addprefix u_cordic.,$(SURVIVOR_CORDIC_DATA))

SURVIVOR_105_PROOF = read_slang -I $(1) $(SURVIVOR_ENGINE_FILES) $(1)/fft_engine_mutant.sv \
                         $(SURVIVOR_TESTS)/fft_engine_105_miter.sv --top fft_engine_105_miter; \
                     hierarchy -top fft_engine_105_miter; proc; flatten; $(SURVIVOR_ENGINE_CUT) memory; opt -full; \
                     sat -tempinduct -set-init-zero -maxsteps $(2) -prove differ 0 -prove store_differ 0 \
                         -prove state_differ 0 -prove value_differ 0 -prove phase_differ 0 -prove sequence_differ 0

# register pairs from the flop list that survivor_engine_registers writes
define survivor_engine_105_registers
	$(call survivor_engine_registers,$(1))
	sed 's|^[^/]*/||' $(1)/flops.txt | grep -E '^[A-Za-z_]' | sed -E 's/^([A-Za-z_][A-Za-z0-9_]*)\[[0-9]+\]$$/\1/' | sort -u | \
	    grep -v -x -F $(foreach name,$(SURVIVOR_105_UNPAIRED),-e $(name)) | \
	    awk 'BEGIN { printf "  assign state_differ = 1\047b0" } \
	         { printf "\n                      || (u_frozen.%s != u_mutant.%s)", $$0, $$0 } \
	         END { print ";" }' > $(1)/fft_engine_105_registers.svh
	test $$(grep -c 'u_frozen' $(1)/fft_engine_105_registers.svh) -gt 100
endef

# the port comparison alone, for the control that reaches a port
SURVIVOR_105_PORTS = read_slang -I $(1) $(SURVIVOR_ENGINE_FILES) $(1)/fft_engine_mutant.sv \
                         $(SURVIVOR_TESTS)/fft_engine_105_miter.sv --top fft_engine_105_miter; \
                     hierarchy -top fft_engine_105_miter; proc; flatten; $(SURVIVOR_ENGINE_CUT) memory; opt -full; \
                     sat -tempinduct -set-init-zero -maxsteps 3 -prove differ 0

# The relation control loads best_score with 1 in DIVIDE, so a burst whose
# windows all score 1 or less reports the phase of a zero vector instead of
# 0. That shows at the port only at the burst's end, but its registers
# differ from the fifth step after the start, so it is given six. The port
# control resets eng_rd_addr to 1, as survivor 91's does, and only the port
# comparison is proved on it.
survivor-proof-105:
	$(call survivor_copy,mutant105)
	$(call survivor_copy,visible105)
	$(call survivor_copy,visible91)
	$(call survivor_miter,$(SURVIVOR_WORK)/proof105,mutant105,fft_engine)
	$(call survivor_miter,$(SURVIVOR_WORK)/proof105/control,visible105,fft_engine)
	$(call survivor_miter,$(SURVIVOR_WORK)/proof105/port,visible91,fft_engine)
	$(call survivor_engine_105_registers,$(SURVIVOR_WORK)/proof105)
	cp $(SURVIVOR_WORK)/proof105/fft_engine_105_registers.svh $(SURVIVOR_WORK)/proof105/control/
	cp $(SURVIVOR_WORK)/proof105/fft_engine_105_registers.svh $(SURVIVOR_WORK)/proof105/port/
	-timeout $(SURVIVOR_ENGINE_TIMEOUT) yosys -q -l $(SURVIVOR_WORK)/proof105/proof.log \
	    -p "$(call SURVIVOR_105_PROOF,$(SURVIVOR_WORK)/proof105,2)" > /dev/null
	-timeout $(SURVIVOR_ENGINE_TIMEOUT) yosys -q -l $(SURVIVOR_WORK)/proof105/control/proof.log \
	    -p "$(call SURVIVOR_105_PROOF,$(SURVIVOR_WORK)/proof105/control,6)" > /dev/null
	-timeout $(SURVIVOR_ENGINE_TIMEOUT) yosys -q -l $(SURVIVOR_WORK)/proof105/port/proof.log \
	    -p "$(call SURVIVOR_105_PORTS,$(SURVIVOR_WORK)/proof105/port)" > /dev/null
	@proof=undecided; control="not refuted"; port="not refuted"; \
	grep -q -F '$(SURVIVOR_PROOF_DONE)' $(SURVIVOR_WORK)/proof105/proof.log && proof=proved; \
	grep -q -F '$(SURVIVOR_PROOF_FAIL)' $(SURVIVOR_WORK)/proof105/control/proof.log && control=refuted; \
	grep -q -F '$(SURVIVOR_PROOF_FAIL)' $(SURVIVOR_WORK)/proof105/port/proof.log && port=refuted; \
	echo "survivor 105, fft_engine: $$proof equal at the ports, relation control $$control, port control $$port"; \
	[ $$proof = proved ] && [ "$$control" = refuted ] && [ "$$port" = refuted ]
