# Simulator commands: the testbench in Verilator and the four-state check in Poppy

SIM_DIR := build/tb
RTL_FILES := rtl/frc_pkg.sv $(filter-out rtl/frc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SRAM_MODELS := sim/fakeram_256x64.v sim/fakeram7_256x32.v
BENCH_FILES := tb/frc_tb.sv
XCHECK_FILES := tb/frc_xcheck_tb.sv
XCHECK_SEED ?= 1

# kit models of the clock gate, inverter and AO22 cells
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS := $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
             $(KIT_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
             $(KIT_VERILOG)/asap7sc7p5t_AO_RVT_TT_201020.v

BENCH_RUNS := test=workload test=cut_through test=admission,seed=1 test=binning test=banks test=credits \
              test=config test=protocol test=reset,seed=1 test=reset,seed=2 test=isp_limit test=mixed,seed=3 \
              test=long_frame test=counters test=held_half test=egress_turn test=stall_turn \
              test=credit_turn test=early_turn test=follow_on test=follow_credits test=early_follow \
              test=lost_turn

.PHONY: bench xcheck bench-sizes

# Verilator does not take the kit's cell models, so the bench build uses plain ones written here.
$(SIM_DIR)/kit_cells.v:
	mkdir -p $(SIM_DIR)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);' \
	  '  reg open;' \
	  '  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;' \
	  '  assign GCLK = CLK & open;' \
	  'endmodule' \
	  'module INVx2_ASAP7_75t_R (input A, output Y);' \
	  '  assign Y = ~A;' \
	  'endmodule' \
	  'module AO22x2_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);' \
	  '  assign Y = (A1 & A2) | (B1 & B2);' \
	  'endmodule' > $@

$(SIM_DIR)/obj/Vfrc_tb: $(RTL_FILES) $(SRAM_MODELS) $(BENCH_FILES) $(SIM_DIR)/kit_cells.v
	verilator --binary --timing -Wno-fatal --top-module frc_tb -Irtl -Mdir $(SIM_DIR)/obj \
	  $(RTL_FILES) $(SRAM_MODELS) $(SIM_DIR)/kit_cells.v $(BENCH_FILES)

# every run, each with +period_ns=1 last, as sign-off runs them
bench: $(SIM_DIR)/obj/Vfrc_tb
	mkdir -p $(SIM_DIR)/logs
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  $(SIM_DIR)/obj/Vfrc_tb $$args +period_ns=1 > $(SIM_DIR)/logs/$$run.log 2>&1; \
	  if grep -q '^BENCH PASS' $(SIM_DIR)/logs/$$run.log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/logs/$$run.log; then \
	    echo "pass  $$run"; else echo "FAIL  $$run"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$failed failed"; test $$failed -eq 0

$(SIM_DIR)/xcheck.f: $(RTL_FILES) $(SRAM_MODELS) $(XCHECK_FILES)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(RTL_FILES) $(SRAM_MODELS) $(KIT_CELLS) $(XCHECK_FILES) > $@

xcheck: $(SIM_DIR)/xcheck.f
	poppy sim -f $(SIM_DIR)/xcheck.f --top frc_xcheck_tb --seed $(XCHECK_SEED) -nospecify

# The bench at every accepted context count, each on a copy of SIZES_RTL with only NUM_CONTEXTS
# changed. Four sizes build and run side by side, each build on one thread.
SIZES := 6 8 10 12
SIZES_DIR := build/sizes
SIZES_RTL := rtl
SIZES_JOBS := 4
SIZES_FILES = frc_pkg.sv $(filter-out frc_pkg.sv,$(sort $(notdir $(wildcard $(SIZES_RTL)/*.sv))))

# Content stamps, since the RTL may change while a size builds. Make would delete the chained
# binaries and stamps as intermediate files, so they are kept.
.PRECIOUS: $(SIZES_DIR)/%/inputs.sum $(SIZES_DIR)/%/obj/Vfrc_tb

$(SIZES_DIR)/%/inputs.sum: FORCE
	@scripts/stamp.sh $@ "$* $(BENCH_RUNS)" $(wildcard $(SIZES_RTL)/*.sv) $(SRAM_MODELS) $(BENCH_FILES)

$(SIZES_DIR)/%/obj/Vfrc_tb: $(SIZES_DIR)/%/inputs.sum $(SIM_DIR)/kit_cells.v
	rm -rf $(SIZES_DIR)/$*/rtl $(SIZES_DIR)/$*/obj
	mkdir -p $(SIZES_DIR)/$*/rtl
	cp $(SIZES_RTL)/*.sv $(SIZES_DIR)/$*/rtl/
	sed -i 's/^\(  localparam int NUM_CONTEXTS = \)[0-9]*;/\1$*;/' $(SIZES_DIR)/$*/rtl/frc_pkg.sv
	grep -q '^  localparam int NUM_CONTEXTS = $*;' $(SIZES_DIR)/$*/rtl/frc_pkg.sv
	verilator --binary --timing -Wno-fatal --build-jobs 1 --top-module frc_tb -I$(SIZES_DIR)/$*/rtl -Mdir $(SIZES_DIR)/$*/obj \
	  $(addprefix $(SIZES_DIR)/$*/rtl/,$(SIZES_FILES)) $(SRAM_MODELS) $(SIM_DIR)/kit_cells.v $(BENCH_FILES) \
	  > $(SIZES_DIR)/$*/build.log 2>&1 || { tail -n 20 $(SIZES_DIR)/$*/build.log; exit 1; }

# one line a run (result and longest ready idle), then the workload's figures
$(SIZES_DIR)/%/summary: $(SIZES_DIR)/%/obj/Vfrc_tb $(SIZES_DIR)/%/inputs.sum
	mkdir -p $(SIZES_DIR)/$*/logs
	rm -f $@.tmp
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  log=$(SIZES_DIR)/$*/logs/$$run.log; \
	  $< $$args +period_ns=1 > $$log 2>&1 || true; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then result=pass; else result=miss; fi; \
	  idle=$$(sed -n 's/^FIGURE longest_ready_idle_cycles //p' $$log); \
	  echo "$$run $$result $${idle:-none}" >> $@.tmp; \
	done
	for figure in ingress_beats_per_kcycle egress_beats_per_kcycle synchronized_ready_idle_cycles; do \
	  value=$$(sed -n "s/^FIGURE $$figure //p" $(SIZES_DIR)/$*/logs/test=workload.log); \
	  echo "$$figure $${value:-none}" >> $@.tmp; \
	done
	mv $@.tmp $@

bench-sizes:
	$(MAKE) --no-print-directory -j $(SIZES_JOBS) $(SIZES:%=$(SIZES_DIR)/%/summary)
	@printf '%-34s' "run (longest ready idle)"; for n in $(SIZES); do printf '%-12s' "N = $$n"; done; echo
	@for row in $(BENCH_RUNS) ingress_beats_per_kcycle egress_beats_per_kcycle synchronized_ready_idle_cycles; do \
	  printf '%-34s' $$row; \
	  for n in $(SIZES); do printf '%-12s' "$$(sed -n "s/^$$row //p" $(SIZES_DIR)/$$n/summary)"; done; echo; \
	done
	@printf '%-34s' longest_ready_idle_cycles; \
	for n in $(SIZES); do printf '%-12s' $$(awk '$$2 == "pass" || $$2 == "miss" { print $$3 }' $(SIZES_DIR)/$$n/summary | sort -n | tail -n 1); done; echo
	@misses=$$(cat $(SIZES:%=$(SIZES_DIR)/%/summary) | grep -c ' miss ' || true); \
	echo "$$misses runs missed"; test $$misses -eq 0

# The four-state check on a final netlist (XCHECK_NETLIST), with the kit's cell models in every
# flavour. The package comes from the RTL, since the bench reads the ring size from it.
XCHECK_NETLIST ?= $(FINAL_DIR)/final.v
XCHECK_WORK ?= $(FINAL_DIR)/xcheck
.PHONY: xcheck-netlist
xcheck-netlist: $(XCHECK_NETLIST)
	python3 scripts/sim_cells.py --netlist $< --platform $(FRC_PLATFORM) --work $(XCHECK_WORK)
	printf '%s\n' rtl/frc_pkg.sv $< $(SRAM_MODELS) $(XCHECK_WORK)/cells.v $(XCHECK_FILES) > $(XCHECK_WORK)/files.f
	poppy sim -f $(XCHECK_WORK)/files.f --top frc_xcheck_tb --seed $(XCHECK_SEED) -nospecify > $(XCHECK_WORK)/xcheck.log 2>&1 \
	    || { tail -20 $(XCHECK_WORK)/xcheck.log; exit 1; }
	@tail -3 $(XCHECK_WORK)/xcheck.log
	@grep -q '^XCHECK PASS' $(XCHECK_WORK)/xcheck.log
