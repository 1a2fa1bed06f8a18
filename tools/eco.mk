# Release 2.2: the parity alarm clear, as a metal-only ECO on release 2.1's routed layout.
# The root Makefile includes this file after tools/frc.mk.

ECO := build/frc_eco2
ECO_SRC := $(ECO)/src
ECO_STAMPS := $(ECO)/stamps
ECO_LOGS := $(ECO)/logs
ECO_REPORTS := $(ECO)/reports
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch eco/interface.patch
ECO_MAP := eco/parity_clear.tsv
ECO_RTL = $(ECO_SRC)/rtl/frc_pkg.sv $(filter-out $(ECO_SRC)/rtl/frc_pkg.sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))
ECO_ENV = FRC_RESULTS=$(ECO) FRC_REPORTS=$(ECO_REPORTS)
ECO_SS_LIBS = $(sort $(wildcard $(FRC_KIT)/lib/asap7sc7p5t_*_SS_*))
# signal layers open to the new wires
ECO_LAYERS := M2-M3

.PHONY: eco-picture eco-src eco-synth eco-spares eco-spares-bad eco-bench-old eco-bench-faults eco-bench-faults-sizes eco-bench-faults-sizes-bad eco-model-test eco-edit eco-route eco-gds eco-masks eco-wiring eco-bench eco-report \
    eco-checks eco-signoff-run eco-signoff-run-1100 eco-ci eco-handoff eco-handoff-1000

# one layout stage of the ECO: $(call eco_layout,STAGE,SCRIPT,INPUT[,ENVIRONMENT])
define eco_layout
@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
@echo "== $(1)"
$(ECO_ENV) $(4) FRC_INPUT=$(3) $(LAYPNR) flow/$(2).tcl > $(ECO_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }
@grep -E "^eco_[a-z]*:|ERROR" $(ECO_LOGS)/$(1).log | head -40 || true
endef

# patched copies of the RTL, bench, model and interface
$(ECO_STAMPS)/src.sum: FORCE
	@scripts/stamp.sh $@ "" $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv)) tb/frc_tb.sv model/frc_model.py doc/interface.rst

$(ECO_SRC)/patched: $(ECO_STAMPS)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model doc $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	touch $@

eco-src: $(ECO_SRC)/patched

# the patched RTL synthesized as release 2.1's was: sign-off's equivalence reference
$(ECO_STAMPS)/synth.sum: FORCE | $(FRC_KIT)/derates.tcl
	@scripts/stamp.sh $@ "" tools/synth.tcl constraints/frc.sdc $(FRC_KIT)/derates.tcl $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv))

$(ECO)/1_synth.v: $(ECO_STAMPS)/synth.sum $(ECO_SRC)/patched
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) FRC_RTL="$(ECO_RTL)" FRC_MODE=func FRC_CORNER=slow $(GATESYN) tools/synth.tcl > $(ECO_LOGS)/1_synth.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/1_synth.log; exit 1; }
	@grep -E "^(cells|registers|area)" $(ECO_LOGS)/1_synth.log || true

eco-synth: $(ECO)/1_synth.v

# the map's tapped nets proved from their registers, and every changed net estimated at SS
$(ECO_STAMPS)/spares.sum: FORCE | $(FRC_RESULTS)/final.v $(FRC_RESULTS)/final.def $(FRC_RESULTS)/final.spef
	@scripts/stamp.sh $@ "" $(ECO_MAP) scripts/eco_spares.py $(FRC_RESULTS)/final.v $(FRC_RESULTS)/final.def \
	    $(FRC_RESULTS)/final.spef $(ECO_SS_LIBS)

ECO_SPARES = python3 scripts/eco_spares.py --netlist $(FRC_RESULTS)/final.v --def $(FRC_RESULTS)/final.def \
    --spef $(FRC_RESULTS)/final.spef $(foreach lib,$(ECO_SS_LIBS),--lib $(lib)) --rc $(FRC_PLATFORM)/setRC.tcl

$(ECO_REPORTS)/eco_spares.tsv: $(ECO_STAMPS)/spares.sum
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_SPARES) --map $(ECO_MAP) --report $@.tmp > $(ECO_LOGS)/eco_spares.log 2>&1 || { cat $(ECO_LOGS)/eco_spares.log; exit 1; }
	mv $@.tmp $@
	@cat $(ECO_LOGS)/eco_spares.log

eco-spares: $(ECO_REPORTS)/eco_spares.tsv

# The check must reject a map whose decode tap is the wrong address and one whose first buffer
# drives the whole 66 um to the alarm's group.
eco-spares-bad: $(ECO_REPORTS)/eco_spares.tsv
	@mkdir -p $(ECO)/bad
	sed 's/!= 0x26/!= 0x27/' $(ECO_MAP) > $(ECO)/bad/address.tsv
	grep -v -P '^connect\tspare_near4_buf\t|\teco_config_write_1\t' $(ECO_MAP) > $(ECO)/bad/long_hop.tsv
	printf 'connect\tspare_near14_aoi211\t%s\teco_config_write_0\tone long hop\n' A1 A2 >> $(ECO)/bad/long_hop.tsv
	@for case in address long_hop; do \
	    if $(ECO_SPARES) --map $(ECO)/bad/$$case.tsv --report $(ECO)/bad/$$case.rpt > $(ECO)/bad/$$case.out 2>&1; then \
	        echo "eco-spares-bad: $$case passed"; exit 1; fi; \
	    echo "$$case: $$(tail -1 $(ECO)/bad/$$case.out)"; \
	done

# the edit on release 2.1's final database
$(ECO_STAMPS)/edit.sum: FORCE | $(ECO_REPORTS)/eco_spares.tsv $(FRC_RESULTS)/13_fill.odb
	@scripts/stamp.sh $@ "" flow/eco_edit.tcl $(SETUP) $(ECO_MAP) $(FRC_RESULTS)/13_fill.odb

$(ECO)/14_eco_edit.odb: $(ECO_STAMPS)/edit.sum
	$(call eco_layout,14_eco_edit,eco_edit,$(FRC_RESULTS)/13_fill.odb,FRC_ECO_MAP=$(ECO_MAP))

eco-edit: $(ECO)/14_eco_edit.odb

# Only the changed nets are routed: every other net is held as special wiring in a session of
# its own, and the new wiring is spliced into the edited layout.
$(ECO_STAMPS)/hold.sum: FORCE | $(ECO)/14_eco_edit.odb
	@scripts/stamp.sh $@ "" flow/eco_hold.tcl $(ECO)/14_eco_edit.odb $(ECO)/14_eco_edit.nets $(ECO)/14_eco_edit.keep

$(ECO)/15_eco_held.def: $(ECO_STAMPS)/hold.sum
	$(call eco_layout,15_eco_hold,eco_hold,$(ECO)/14_eco_edit.odb,FRC_ECO_NETS=$(ECO)/14_eco_edit.nets FRC_ECO_KEEP=$(ECO)/14_eco_edit.keep)

# wiring of the nets that lost pins, cut back to the pins they keep
$(ECO)/15_eco_trimmed.def: $(ECO)/15_eco_held.def scripts/eco_trim.py scripts/eco_wiring_check.py
	python3 scripts/eco_trim.py --def $< --before $(FRC_RESULTS)/final.def --nets $(ECO)/14_eco_edit.trim \
	    $(foreach lef,$(GDS_LEFS),--lef $(lef)) --out $@ --done $(ECO)/15_eco_trimmed.done > $(ECO_LOGS)/15_eco_trim.log 2>&1 || { tail -20 $(ECO_LOGS)/15_eco_trim.log; exit 1; }
	@cat $(ECO_LOGS)/15_eco_trim.log

$(ECO_STAMPS)/route.sum: FORCE | $(ECO)/15_eco_trimmed.def
	@scripts/stamp.sh $@ "$(ECO_LAYERS)" flow/eco_route.tcl $(ECO)/15_eco_trimmed.def

$(ECO)/16_eco_route.def: $(ECO_STAMPS)/route.sum
	$(call eco_layout,16_eco_route,eco_route,$(ECO)/15_eco_trimmed.def,FRC_ECO_LAYERS=$(ECO_LAYERS) FRC_ECO_DONE=$(ECO)/15_eco_trimmed.done)

$(ECO)/17_eco_splice.def: $(ECO)/16_eco_route.def scripts/eco_splice.py
	python3 scripts/eco_splice.py --edited $(ECO)/15_eco_base.def --routed $< --nets $(ECO)/14_eco_edit.nets \
	    --trimmed $(ECO)/15_eco_trimmed.def --done $(ECO)/15_eco_trimmed.done \
	    --out $@ > $(ECO_LOGS)/17_eco_splice.log 2>&1 || { tail -20 $(ECO_LOGS)/17_eco_splice.log; exit 1; }
	@cat $(ECO_LOGS)/17_eco_splice.log

$(ECO)/final.odb: $(ECO)/17_eco_splice.def flow/eco_load.tcl
	$(call eco_layout,18_eco_load,eco_load,$<,FRC_ECO_DONT_TOUCH=$(ECO)/15_eco_base.dont_touch)

$(ECO)/final.def $(ECO)/final.v: $(ECO)/final.odb
	@test -f $@

eco-route: $(ECO)/final.odb

$(ECO)/final.gds: $(ECO)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(FRC_PLATFORM)/KLayout/asap7.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	    $(foreach gds,$(GDS_CELLS),--cells $(gds)) --out $@ > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@grep "^gds:" $(ECO_LOGS)/gds.log

eco-gds: $(ECO)/final.gds

# Every net but the changed ones keeps its wiring byte for byte, and the changed ones connect.
# No cell may differ.
eco-wiring: $(ECO)/final.def
	python3 scripts/eco_wiring_check.py --before $(FRC_RESULTS)/final.def --after $(ECO)/final.def \
	    --nets $(ECO)/14_eco_edit.nets $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	    --drc $(ECO_REPORTS)/16_eco_route_drc.rpt --drc $(ECO_REPORTS)/18_eco_check.rpt --cells-may-change '^$$'

# layers of the GDS that differ from release 2.1's: the masks that the change respins
$(ECO_REPORTS)/mask_list.rpt: $(ECO)/final.gds $(FRC_RESULTS)/final.gds scripts/gds_layer_diff.py
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(FRC_RESULTS)/final.gds $(ECO)/final.gds \
	    --layer-names $(FRC_PLATFORM)/KLayout/asap7.lyp > $@.tmp
	mv $@.tmp $@
	@cat $@

eco-masks: $(ECO_REPORTS)/mask_list.rpt

# the new wiring in red and what it replaced in blue, over the window from the write to the alarm
eco-picture: $(ECO)/final.gds $(FRC_RESULTS)/final.gds scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py $(FRC_RESULTS)/final.gds $(ECO)/final.gds --box 155,50,215,82 --width 1400 \
	    --out $(abspath runs/frc_eco2_wiring.png)

# every run of the patched bench on the patched RTL, the design's twelve and the three others
eco-bench: $(ECO_SRC)/patched
	+$(MAKE) --no-print-directory bench RTL_FILES="$(ECO_RTL)" BENCH_FILES=$(ECO_SRC)/tb/frc_tb.sv SIM_DIR=$(ECO)/tb

# The patched bench on release 2.1's RTL must fail the binning run, where the clear cases are, and
# pass every other run.
eco-bench-old: $(ECO_SRC)/patched
	@mkdir -p $(ECO_LOGS)
	-$(MAKE) --no-print-directory bench BENCH_FILES=$(ECO_SRC)/tb/frc_tb.sv SIM_DIR=$(ECO)/tb_old > $(ECO_LOGS)/bench_old.log 2>&1
	@grep -E "^(pass|FAIL)  " $(ECO_LOGS)/bench_old.log | grep -c "^pass" | grep -qx 14
	@grep -qx "FAIL  test=binning" $(ECO_LOGS)/bench_old.log
	@grep -m1 "ERROR" $(ECO)/tb_old/logs/test=binning.log
	@echo "eco-bench-old: the binning run fails on release 2.1's RTL and the other 14 pass"

# Faulty copies of the patched RTL, each clearing the alarm on a beat that the ingress must not
# accept as a write to PARITY_ERRORS. The binning run must fail on every copy, and its first error
# must match the copy's row of messages.tsv.
ECO_FAULT_DIR := eco/faults
ECO_FAULTS = $(sort $(wildcard $(ECO_FAULT_DIR)/*.patch))
ECO_FAULT_MESSAGES = $(ECO_FAULT_DIR)/messages.tsv
ECO_FAULT_RUNS = $(patsubst $(ECO_FAULT_DIR)/%.patch,$(ECO)/tb_faults/%/binning.log,$(ECO_FAULTS))

# one faulty copy, its bench and its binning run, which is expected to fail
$(ECO)/tb_faults/%/binning.log: $(ECO_FAULT_DIR)/%.patch $(ECO_SRC)/patched
	@echo "== $*"
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(@D)/
	patch -p1 -s --no-backup-if-mismatch -d $(@D) < $<
	@$(MAKE) --no-print-directory $(@D)/obj/Vfrc_tb SIM_DIR=$(@D) RTL_FILES="$(patsubst $(ECO_SRC)/%,$(@D)/%,$(ECO_RTL))" \
	    BENCH_FILES=$(ECO_SRC)/tb/frc_tb.sv > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	$(@D)/obj/Vfrc_tb +test=binning +period_ns=1 > $@.tmp 2>&1 || true
	mv $@.tmp $@

# The copies build side by side, three at a time, each on one thread.
eco-bench-faults: $(ECO_SRC)/patched
	@test -n "$(ECO_FAULTS)" -a -f $(ECO_FAULT_MESSAGES) || { echo "eco-bench-faults: no patch or no messages.tsv in $(ECO_FAULT_DIR)"; exit 1; }
	@for name in $$(tail -n +2 $(ECO_FAULT_MESSAGES) | cut -f1); do \
	    test -f $(ECO_FAULT_DIR)/$$name.patch || { echo "eco-bench-faults: $$name has a message but no patch"; exit 1; }; \
	done
	@for patch in $(ECO_FAULTS); do \
	    name=$$(basename $$patch .patch); \
	    awk -F'\t' -v name=$$name 'NR > 1 && $$1 == name && $$2 != "" { found = 1 } END { exit !found }' $(ECO_FAULT_MESSAGES) \
	        || { echo "eco-bench-faults: no message for $$name"; exit 1; }; \
	done
	+$(MAKE) --no-print-directory -j 3 $(ECO_FAULT_RUNS)
	@for log in $(ECO_FAULT_RUNS); do \
	    name=$$(basename $$(dirname $$log)); \
	    expected=$$(awk -F'\t' -v name=$$name 'NR > 1 && $$1 == name { print $$2 }' $(ECO_FAULT_MESSAGES)); \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "eco-bench-faults: the binning run passed on $$name"; exit 1; fi; \
	    first=$$(grep -m1 '^ERROR' $$log || true); \
	    [[ "$$first" =~ $$expected ]] || { echo "eco-bench-faults: $$name failed otherwise: $${first:-no ERROR line}"; exit 1; }; \
	    echo "$$name: $$first"; \
	done
	@echo "eco-bench-faults: the binning run fails on each of the $(words $(ECO_FAULTS)) faulty copies with its own message"

# The faulty copies again at the other accepted context counts (scripts/eco_faults_sizes.sh), and
# the same script seen failing on a copy that changes only a comment.
ECO_FAULT_SIZES := 8 10 12
eco-bench-faults-sizes: $(ECO_SRC)/patched $(SIM_DIR)/kit_cells.v
	scripts/eco_faults_sizes.sh $(ECO_FAULT_DIR) $(ECO_SRC) $(ECO)/tb_faults_sizes "$(ECO_FAULT_SIZES)" "$(SRAM_MODELS)" $(SIM_DIR)/kit_cells.v

eco-bench-faults-sizes-bad: $(ECO_SRC)/patched $(SIM_DIR)/kit_cells.v
	rm -rf $(ECO)/faults_bad
	mkdir -p $(ECO)/faults_bad/a/rtl $(ECO)/faults_bad/b/rtl $(ECO)/faults_bad/patches
	cp $(ECO_SRC)/rtl/frc.sv $(ECO)/faults_bad/a/rtl/
	sed '1i // a comment, and nothing else' $(ECO_SRC)/rtl/frc.sv > $(ECO)/faults_bad/b/rtl/frc.sv
	cd $(ECO)/faults_bad && { diff -u a/rtl/frc.sv b/rtl/frc.sv > patches/comment_only.patch || test $$? -eq 1; }
	head -n 1 $(ECO_FAULT_MESSAGES) > $(ECO)/faults_bad/patches/messages.tsv
	awk -F'\t' 'NR > 1 && $$1 == "clear_without_credit" { print "comment_only\t" $$2 }' $(ECO_FAULT_MESSAGES) >> $(ECO)/faults_bad/patches/messages.tsv
	! scripts/eco_faults_sizes.sh $(ECO)/faults_bad/patches $(ECO_SRC) $(ECO)/faults_bad/runs "12" "$(SRAM_MODELS)" $(SIM_DIR)/kit_cells.v \
	    > $(ECO)/faults_bad/log 2>&1
	@cat $(ECO)/faults_bad/log
	@grep -q "^N = 12 comment_only: the binning run passed" $(ECO)/faults_bad/log
	@echo "eco-bench-faults-sizes-bad: the copy that changes only a comment is reported as not caught"

# the patched reference model's self-test, and its wrong expectation seen failing
eco-model-test: $(ECO_SRC)/patched
	@mkdir -p $(ECO_LOGS)
	python3 $(ECO_SRC)/model/frc_model.py --self-test | tail -1
	! python3 $(ECO_SRC)/model/frc_model.py --self-test --wrong-expectation > $(ECO_LOGS)/model_wrong.log 2>&1
	@tail -1 $(ECO_LOGS)/model_wrong.log

# each changed net's slew and the clear strobe's slack on the extracted ECO layout, at SS at
# both grades' periods
ECO_FINAL = FINAL_DIR=$(ECO) FINAL_ODB=$(ECO)/final.odb SCAN_WORK=$(ECO)/scan_sim XCHECK_NETLIST=$(ECO)/final.v \
    XCHECK_WORK=$(ECO)/xcheck
# The tapped nets are reported on release 2.1's layout as well, for their slack and slew before.
eco-report: $(ECO)/final.spef $(FRC_RESULTS)/final.spef
	@for period in 909 1000; do for tag in before after; do \
	    if [ $$tag = before ]; then input=$(FRC_RESULTS)/13_fill.odb; spef=$(FRC_RESULTS)/final.spef; \
	    else input=$(ECO)/final.odb; spef=$(ECO)/final.spef; fi; \
	    FRC_MODE=func FRC_CORNER=slow FRC_CLK_PERIOD=$$period FRC_INPUT=$$input FRC_SPEF=$$spef FRC_ECO_TAG=$$tag \
	        FRC_ECO_NETS=$(ECO)/14_eco_edit.nets FRC_REPORTS=$(ECO_REPORTS) \
	        $(LAYPNR) flow/eco_report.tcl > $(ECO_LOGS)/eco_report_$${tag}_$$period.log 2>&1 \
	        || { tail -20 $(ECO_LOGS)/eco_report_$${tag}_$$period.log; exit 1; }; \
	    grep -E "^eco_report:" $(ECO_LOGS)/eco_report_$${tag}_$$period.log; \
	done; done

# The extraction rule of the final layout serves the ECO's through FINAL_DIR.
ifneq ($(FINAL_DIR),$(ECO))
$(ECO)/final.spef: FORCE
	+$(MAKE) --no-print-directory $(ECO_FINAL) $@
endif

# own checks on the ECO layout: clocks, trunk, cell shares, scan shift, four-state, floorplan,
# spare reach, views of both grades
eco-checks: $(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.gds
	+$(MAKE) --no-print-directory checks scan-sim xcheck-netlist check-spares $(ECO_FINAL)
	python3 scripts/check_floorplan.py --def $(ECO)/final.def --platform $(FRC_PLATFORM) --chains 16
	+$(MAKE) --no-print-directory eco-handoff eco-handoff-1000

eco-handoff:
	+$(MAKE) --no-print-directory handoff $(ECO_FINAL) HANDOFF=build/handoff_eco2
eco-handoff-1000:
	+$(MAKE) --no-print-directory handoff $(ECO_FINAL) HANDOFF=build/handoff_eco2_1000 HANDOFF_PERIOD=1000

# sign-off of both ECO levels, whole for release and the RTL checks for CI
SIGNOFF_ECO := signoff run signoff/frc_eco2.toml
SIGNOFF_ECO_1100 := signoff run signoff/frc_eco2_1100.toml
ECO_SIGNOFF_RECORD ?=
ECO_SIGNOFF_1100_RECORD ?=
eco-signoff-run: $(ECO_SRC)/patched $(ECO)/1_synth.v
	$(SIGNOFF_ECO) -j 8 $(ECO_SIGNOFF_RECORD)
eco-signoff-run-1100: $(ECO_SRC)/patched $(ECO)/1_synth.v
	$(SIGNOFF_ECO_1100) -j 8 $(ECO_SIGNOFF_1100_RECORD)

# The two levels' benches run side by side, to keep CI near 20 minutes.
eco-ci: $(ECO_SRC)/patched eco-model-test
	$(SIGNOFF_ECO) --only lock,design,bench --out build/signoff-eco2-ci > $(ECO_LOGS)/signoff_ci.log 2>&1 & other=$$!; \
	$(SIGNOFF_ECO_1100) --only lock,design,bench --out build/signoff-eco2-1100-ci; status=$$?; \
	wait $$other || status=1; cat $(ECO_LOGS)/signoff_ci.log; exit $$status
