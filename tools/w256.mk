# The wide-macro derivative FRC-W: the block's function with one 256x256 data macro and one
# 256x32 parity macro a bank, built by the block's stages with its own set-up, floorplan, grid
# and floorplan check.

W256 := build/frc_w256
W256_RTL = $(filter-out rtl/frc_sram_288.sv,$(FRC_RTL)) w256/frc_sram_288.sv
W256_MACROS := fakeram7_256x256 fakeram7_256x32
FRC_W_ARRANGEMENT ?= over
FRC_W_OVER ?= 16
export FRC_W_ARRANGEMENT FRC_W_OVER
# Clock buffers of the parity macros stand half way from the band to their pins, the bank gates'
# drivers half way from the trunk line to their gates and within 40 um of their feed buffer, and
# leaf tree nets whose buffers span more than 60 um are split in two (flow/cts.tcl).
W256_CTS := FRC_CTS_MACRO_SHIFT=0.5 FRC_CTS_GATE_SHIFT=0.5 FRC_CTS_SPLIT_SPAN=60 FRC_CTS_GATE_FEED=1 FRC_CTS_GATE_REACH=40
W256_VARS = FRC_RESULTS=$(W256) FRC_CLK_PERIOD=1000 FRC_RTL="$(W256_RTL)" FRC_MACROS="$(W256_MACROS)" \
    FRC_SETUP_TCL=flow/w256_setup.tcl FRC_SYNTH_SCRIPT=tools/synth_w256.tcl FRC_FLOORPLAN_SCRIPT=w256_floorplan \
    FRC_PDN_SCRIPT=w256_pdn FRC_FLOORPLAN_CHECK=scripts/check_floorplan_w256.py FRC_MACRO_COUNT=8 \
    FRC_FLOORPLAN_SETTINGS=" $(FRC_W_ARRANGEMENT) $(FRC_W_OVER)" $(W256_CTS) FRC_CTS_SETTINGS="$(W256_CTS)" \
    $(if $(filter south,$(FRC_W_ARRANGEMENT)),FRC_CTS_FULL_BAND=1)

.PHONY: w256-bench w256-signoff-ci w256-signoff-run w256-signoff-early

# any stage or check of the block's flow on the derivative: make w256-STAGE
w256-%:
	+$(MAKE) --no-print-directory $* $(W256_VARS)

# every run of the bench on the derivative's RTL
w256-bench:
	+$(MAKE) --no-print-directory bench RTL_FILES="$(W256_RTL)" BENCH_FILES=tb/frc_tb.sv SIM_DIR=$(W256)/tb \
	    SRAM_MODELS="$(foreach macro,$(W256_MACROS),sim/$(macro).v)"

SIGNOFF_W256 := signoff run signoff/frc_w256.toml
w256-signoff-run:
	$(SIGNOFF_W256) -j 8 $(W256_SIGNOFF_RECORD)
w256-signoff-ci:
	$(SIGNOFF_W256) --only lock,design,bench --out build/signoff-w256-ci
# The early run reads the layout behind the tree, whose chain order links a clk register into
# the time base as the final layout does; at placement no chain does, and the constraint that
# bounds those links (clk to ref_clk) then matches no path.
w256-signoff-early:
	+$(MAKE) --no-print-directory $(W256)/9_post_cts.def $(W256_VARS)
	$(SIGNOFF_W256) --early $(W256)/9_post_cts.def --out build/signoff-w256-early

# slew of every macro read net on the global routes of a stage: make w256-read-nets
.PHONY: read-nets
read-nets: $(FRC_RESULTS)/10_global_route.odb
	FRC_INPUT=$< FRC_READ_NETS_TSV=$(FRC_REPORTS)/read_nets.tsv $(LAYPNR) scripts/read_nets.tcl > $(FRC_LOGS)/read_nets.log 2>&1 \
	    || { tail -20 $(FRC_LOGS)/read_nets.log; exit 1; }
	@grep "^read_nets:" $(FRC_LOGS)/read_nets.log

# The floorplan must stop before placement when the row reaches the keep-out: with a 14 um strip
# over each data macro the data channels are 14.9 um and the row ends inside it.
.PHONY: w256-floorplan-bad
w256-floorplan-bad:
	+$(MAKE) --no-print-directory w256-synth
	@mkdir -p $(W256)_bad
	! FRC_RESULTS=$(W256)_bad FRC_REPORTS=$(W256)_bad FRC_SETUP_TCL=flow/w256_setup.tcl FRC_CLK_PERIOD=1000 \
	    FRC_W_ARRANGEMENT=over FRC_W_OVER=14 FRC_INPUT=$(W256)/1_synth.v $(LAYPNR) flow/w256_floorplan.tcl > $(W256)_bad/floorplan.log 2>&1
	grep -E "^floorplan: north row|inside the keep-out" $(W256)_bad/floorplan.log

# own checks on the derivative's final layout, and its hand-off views at 1.0 GHz
W256_SRAM_MODELS = $(foreach macro,$(W256_MACROS),sim/$(macro).v)
.PHONY: w256-xcheck w256-xcheck-netlist w256-scan-sim w256-handoff w256-own-checks
w256-xcheck:
	+$(MAKE) --no-print-directory xcheck RTL_FILES="$(W256_RTL)" SRAM_MODELS="$(W256_SRAM_MODELS)" SIM_DIR=$(W256)/tb
w256-xcheck-netlist:
	+$(MAKE) --no-print-directory xcheck-netlist $(W256_VARS) SRAM_MODELS="$(W256_SRAM_MODELS)"
w256-scan-sim:
	+$(MAKE) --no-print-directory scan-sim $(W256_VARS) SCAN_WORK=build/scan_sim_w256
w256-handoff:
	+$(MAKE) --no-print-directory handoff $(W256_VARS) HANDOFF=build/handoff_w256
w256-own-checks: w256-scan-sim w256-xcheck w256-xcheck-netlist w256-checks w256-check-reset-release w256-check-floorplan \
    w256-check-floorplan-bad w256-check-spares w256-handoff
