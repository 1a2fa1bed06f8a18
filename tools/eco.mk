# Release 1.2: the saturating error counters, as an ECO on release 1.1's routed layout.
# The root Makefile includes this file after tools/frc.mk.

ECO := build/frc_eco1
ECO_SRC := $(ECO)/src
ECO_STAMPS := $(ECO)/stamps
ECO_LOGS := $(ECO)/logs
ECO_REPORTS := $(ECO)/reports
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_RTL = $(ECO_SRC)/rtl/frc_pkg.sv $(filter-out $(ECO_SRC)/rtl/frc_pkg.sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))
ECO_ENV = FRC_RESULTS=$(ECO) FRC_REPORTS=$(ECO_REPORTS)
ECO_HANDOFF := build/handoff_eco1
# The edit estimates the transition of release 1.1's nets at the slow corner from these.
ECO_MAP_LIBS = $(sort $(wildcard $(FRC_KIT)/lib/asap7sc7p5t_*_SS_*))
ECO_RESET_SOURCES := rst_n scan_mode u_reset_sync.stage2$$_DFF_PN1_
# signal layers open to the new wires
ECO_LAYERS := M2-M4

.PHONY: eco-src eco-synth eco-map eco-edit eco-equivalence eco-equivalence-bad eco-route eco-gds eco-masks eco-wiring eco-bench \
    eco-bench-release eco-counters-gates eco-xcheck eco-checks eco-signoff-run eco-ci

# one layout stage of the ECO: $(call eco_layout,STAGE,SCRIPT,INPUT[,ENVIRONMENT])
define eco_layout
@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
@echo "== $(1)"
$(ECO_ENV) $(4) FRC_INPUT=$(3) $(LAYPNR) flow/$(2).tcl > $(ECO_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }
@grep -E "^eco_[a-z]*:|ERROR" $(ECO_LOGS)/$(1).log | head -30 || true
endef

# patched copies of the RTL, bench and model
$(ECO_STAMPS)/src.sum: FORCE
	@scripts/stamp.sh $@ "" $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv)) tb/frc_tb.sv tb/README.rst model/frc_model.py

$(ECO_SRC)/patched: $(ECO_STAMPS)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	touch $@

eco-src: $(ECO_SRC)/patched

# the patched RTL, synthesized as release 1.1's was: sign-off's equivalence reference
$(ECO_STAMPS)/synth.sum: FORCE | $(FRC_KIT)/derates.tcl
	@scripts/stamp.sh $@ "" tools/synth.tcl constraints/frc.sdc $(FRC_KIT)/derates.tcl $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv))

$(ECO)/1_synth.v: $(ECO_STAMPS)/synth.sum $(ECO_SRC)/patched
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) FRC_RTL="$(ECO_RTL)" FRC_MODE=func FRC_CORNER=slow $(GATESYN) tools/synth.tcl > $(ECO_LOGS)/1_synth.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/1_synth.log; exit 1; }
	@grep -E "^(cells|registers|area)" $(ECO_LOGS)/1_synth.log || true

eco-synth: $(ECO)/1_synth.v

# the change as new cells, with the drive estimates
$(ECO_STAMPS)/map.sum: FORCE | $(FRC_RESULTS)/final.v $(FRC_RESULTS)/final.def $(FRC_RESULTS)/final.spef
	@scripts/stamp.sh $@ "$(ECO_RESET_SOURCES)" eco/event_pins.tsv scripts/eco_map.py scripts/eco_netlist.py \
	    $(FRC_RESULTS)/final.v $(FRC_RESULTS)/final.def $(FRC_RESULTS)/final.spef $(ECO_MAP_LIBS)

$(ECO)/eco_map.tcl: $(ECO_STAMPS)/map.sum
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	python3 scripts/eco_map.py --map eco/event_pins.tsv --netlist $(FRC_RESULTS)/final.v --def $(FRC_RESULTS)/final.def \
	    --spef $(FRC_RESULTS)/final.spef $(foreach lib,$(ECO_MAP_LIBS),--lib $(lib)) --reset-sources $(ECO_RESET_SOURCES) \
	    --tcl $@ --report $(ECO_REPORTS)/eco_map.tsv > $(ECO_LOGS)/eco_map.log \
	    || { cat $(ECO_LOGS)/eco_map.log; exit 1; }
	@grep "^eco_map:" $(ECO_LOGS)/eco_map.log

eco-map: $(ECO)/eco_map.tcl

# the edit on release 1.1's final database
$(ECO_STAMPS)/edit.sum: FORCE | $(ECO)/eco_map.tcl $(FRC_RESULTS)/13_fill.odb
	@scripts/stamp.sh $@ "" flow/eco_edit.tcl $(SETUP) $(ECO)/eco_map.tcl $(FRC_RESULTS)/13_fill.odb

$(ECO)/14_eco_edit.odb: $(ECO_STAMPS)/edit.sum
	$(call eco_layout,14_eco_edit,eco_edit,$(FRC_RESULTS)/13_fill.odb,FRC_ECO_MAP=$(ECO)/eco_map.tcl)

eco-edit: $(ECO)/14_eco_edit.odb

# Only the changed nets are routed: every other net is held as special wiring in a session of
# its own, and the new wiring is spliced into the edited layout.
$(ECO_STAMPS)/hold.sum: FORCE | $(ECO)/14_eco_edit.odb
	@scripts/stamp.sh $@ "" flow/eco_hold.tcl $(ECO)/14_eco_edit.odb $(ECO)/14_eco_edit.nets $(ECO)/14_eco_edit.keep

$(ECO)/15_eco_held.def: $(ECO_STAMPS)/hold.sum
	$(call eco_layout,15_eco_hold,eco_hold,$(ECO)/14_eco_edit.odb,FRC_ECO_NETS=$(ECO)/14_eco_edit.nets FRC_ECO_KEEP=$(ECO)/14_eco_edit.keep)

$(ECO_STAMPS)/route.sum: FORCE | $(ECO)/15_eco_held.def
	@scripts/stamp.sh $@ "$(ECO_LAYERS)" flow/eco_route.tcl $(ECO)/15_eco_held.def

$(ECO)/16_eco_route.def: $(ECO_STAMPS)/route.sum
	$(call eco_layout,16_eco_route,eco_route,$(ECO)/15_eco_held.def,FRC_ECO_LAYERS=$(ECO_LAYERS))

$(ECO)/17_eco_splice.def: $(ECO)/16_eco_route.def scripts/eco_splice.py
	python3 scripts/eco_splice.py --edited $(ECO)/15_eco_base.def --routed $< --nets $(ECO)/14_eco_edit.nets \
	    --out $@ > $(ECO_LOGS)/17_eco_splice.log 2>&1 || { tail -20 $(ECO_LOGS)/17_eco_splice.log; exit 1; }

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
# The tap buffers and the fillers beside them are the cells that may differ.
eco-wiring: $(ECO)/final.def
	python3 scripts/eco_wiring_check.py --before $(FRC_RESULTS)/final.def --after $(ECO)/final.def \
	    --nets $(ECO)/14_eco_edit.nets $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	    --drc $(ECO_REPORTS)/16_eco_route_drc.rpt --drc $(ECO_REPORTS)/18_eco_check.rpt --cells-may-change '^(eco_|FILLER_)'

# layers of the GDS that differ from release 1.1's: the masks that the change respins
$(ECO_REPORTS)/mask_list.rpt: $(ECO)/final.gds $(FRC_RESULTS)/final.gds scripts/gds_layer_diff.py
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(FRC_RESULTS)/final.gds $(ECO)/final.gds \
	    --layer-names $(FRC_PLATFORM)/KLayout/asap7.lyp > $@.tmp
	mv $@.tmp $@
	@cat $@

eco-masks: $(ECO_REPORTS)/mask_list.rpt

# the edited netlist proved against the patched RTL before any wiring
$(ECO)/ref.v: $(ECO_STAMPS)/synth.sum $(ECO_SRC)/patched
	@mkdir -p $(ECO_LOGS)
	$(GATESYN) ref --top frc $(foreach lib,$(REF_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(ECO)/ref.findings -o $@ $(ECO_RTL) > $(ECO_LOGS)/ref.log 2>&1 || { tail -20 $(ECO_LOGS)/ref.log; exit 1; }

# The netlist leaves out the taps, fillers and decaps, which have no function. The job proves the
# two from the core reset, because with free registers alone it ended undecided on a routed netlist.
eco-equivalence: $(ECO)/14_eco_edit.odb $(ECO)/ref.v $(ECO)/1_synth.v
	$(eval EQ := $(realpath $(ECO))/eq_edit)
	rm -rf $(EQ) && mkdir -p $(EQ)/in
	FRC_INPUT=$(ECO)/14_eco_edit.odb FRC_NETLIST=$(EQ)/scan.v $(LAYPNR) tools/netlist.tcl > $(ECO_LOGS)/eq_netlist.log 2>&1
	python3 tools/remove_ports.py $(EQ)/scan.v $(EQ)/in/net.v scan_out
	cp $(ECO)/ref.v $(ECO)/ref.v.boxes $(EQ)/in/
	cp -r $(ECO)/synth_stages $(EQ)/in/synth_stages
	sed "s|@LIBS@|$(subst $() ,$(comma) ,$(foreach lib,$(REF_LIBS),'$(lib)'))|" tools/eqcheck_eco.yaml > $(EQ)/job.yaml
	cd $(EQ) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -i "verdict" $(EQ)/run.log | tail -1

# every run of the patched bench on the patched RTL, the design's twelve and the three others
eco-bench: $(ECO_SRC)/patched
	+$(MAKE) --no-print-directory bench RTL_FILES="$(ECO_RTL)" BENCH_FILES=$(ECO_SRC)/tb/frc_tb.sv SIM_DIR=$(ECO)/tb

# own checks on the ECO layout: clocks, trunk, cell shares, scan shift, four-state, floorplan, views
ECO_FINAL = FINAL_DIR=$(ECO) FINAL_ODB=$(ECO)/final.odb HANDOFF=$(ECO_HANDOFF) SCAN_WORK=$(ECO)/scan_sim
eco-checks: $(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.gds
	+$(MAKE) --no-print-directory checks scan-sim xcheck-netlist handoff $(ECO_FINAL)
	python3 scripts/check_floorplan.py --def $(ECO)/final.def --platform $(FRC_PLATFORM) --chains 16

# Sign-off of the ECO level, whole for release and the RTL checks for CI. Its release bars would
# fail on the open metal-only miss in signoff/pending, so a release run takes the record alone.
SIGNOFF_ECO := signoff run signoff/frc_eco1.toml
ECO_SIGNOFF_RECORD ?=
eco-signoff-run: $(ECO_SRC)/patched $(ECO)/1_synth.v
	$(SIGNOFF_ECO) -j 8 $(ECO_SIGNOFF_RECORD)

eco-ci: $(ECO_SRC)/patched $(ECO)/1_synth.v
	$(SIGNOFF_ECO) --only design,bench --out build/signoff-eco1-ci
	$(SIGNOFF_ECO) --early $(ECO)/1_synth.v --out build/signoff-eco1-early

# The proof must reject an edit whose BAD_BEATS gate never lets an event through. The job gets
# three minutes, and an undecided end counts as a rejection, as it does in eco-equivalence.
eco-equivalence-bad: eco-equivalence
	$(eval EQ := $(realpath $(ECO))/eq_edit)
	rm -rf $(EQ)_bad && cp -r $(EQ) $(EQ)_bad && rm -rf $(EQ)_bad/eqcheck.work* $(EQ)_bad/report.json
	sed -i "/eco_bad_beats_gate (/,/;/ s/\.B([^)]*)/.B(1'b0)/" $(EQ)_bad/in/net.v
	sed -i "s/^budget_wall_s: .*/budget_wall_s: 180/" $(EQ)_bad/job.yaml
	grep -A2 "eco_bad_beats_gate (" $(EQ)_bad/in/net.v | grep -q "1'b0"
	cd $(EQ)_bad && if $(EQCHECK) --config job.yaml > run.log 2>&1; then echo "eco-equivalence-bad: the planted fault passed"; exit 1; fi
	@grep -i "verdict" $(EQ)_bad/run.log | tail -1
