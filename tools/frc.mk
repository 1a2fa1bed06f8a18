# Tool command lines for the FRC flow; the root Makefile includes this file

GATESYN := gatesyn
LAYPNR := laypnr -threads 8 -no_splash -exit
EQCHECK := eqcheck

# laypnr reports an SDC object that matches nothing with these messages
SDC_MISSES := STA-0366|STA-0349|STA-0351|STA-0352|STA-0353|not found

# layout stage: $(call layout,STAGE,SCRIPT,INPUT)
define layout
@mkdir -p $(FRC_LOGS) $(FRC_REPORTS)
@echo "== $(1)"
FRC_INPUT=$(3) $(LAYPNR) flow/$(2).tcl > $(FRC_LOGS)/$(1).log 2>&1 || { tail -20 $(FRC_LOGS)/$(1).log; exit 1; }
@grep -E "^(floorplan|scan_swap|scan_stitch):|ERROR|\[WARNING (STA|ODB)" $(FRC_LOGS)/$(1).log | head -20 || true
endef

$(FRC_RESULTS)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(FRC_LOGS) $(FRC_REPORTS)
	FRC_MODE=func FRC_CORNER=slow $(GATESYN) tools/synth.tcl > $(FRC_LOGS)/1_synth.log 2>&1 || { tail -20 $(FRC_LOGS)/1_synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative)|SDC-0|Warning: \[(SDC|LIB)" $(FRC_LOGS)/1_synth.log || true
	python3 scripts/cell_mix.py $@ > $(FRC_REPORTS)/synth_mix.rpt
	@cat $(FRC_REPORTS)/synth_mix.rpt

$(FRC_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call layout,2_floorplan,floorplan,$(FRC_RESULTS)/1_synth.v)

$(FRC_RESULTS)/3_pdn.odb: $(STAMPS)/pdn.sum
	$(call layout,3_pdn,pdn,$(FRC_RESULTS)/2_floorplan.odb)

$(FRC_RESULTS)/4_scan_swap.odb: $(STAMPS)/scan_swap.sum
	$(call layout,4_scan_swap,scan_swap,$(FRC_RESULTS)/3_pdn.odb)

$(FRC_RESULTS)/5_global_place.odb: $(STAMPS)/global_place.sum
	$(call layout,5_global_place,place,$(FRC_RESULTS)/4_scan_swap.odb)

$(FRC_RESULTS)/6_scan_stitch.odb: $(STAMPS)/scan_stitch.sum
	$(call layout,6_scan_stitch,scan_stitch,$(FRC_RESULTS)/5_global_place.odb)

$(FRC_RESULTS)/7_place.odb: $(STAMPS)/place.sum
	$(call layout,7_place,repair,$(FRC_RESULTS)/6_scan_stitch.odb)

$(FRC_RESULTS)/%.def: $(FRC_RESULTS)/%.odb
	@test -f $@

# checks on the first global placement once its chains are stitched, in both modes
ci-flow: $(FRC_RESULTS)/6_scan_stitch.odb
	@mkdir -p $(FRC_LOGS)
	for mode in func shift; do \
	    FRC_MODE=$$mode FRC_INPUT=$< $(LAYPNR) flow/checks.tcl > $(FRC_LOGS)/ci_$$mode.log 2>&1 \
	        || { tail -30 $(FRC_LOGS)/ci_$$mode.log; exit 1; }; \
	    if grep -E "$(SDC_MISSES)" $(FRC_LOGS)/ci_$$mode.log; then \
	        echo "ci-flow: a constraint matches nothing in $$mode"; exit 1; \
	    fi; \
	    grep "^checks:" $(FRC_LOGS)/ci_$$mode.log; \
	done
	python3 scripts/check_floorplan.py --def $(FRC_RESULTS)/6_scan_stitch.def --platform $(FRC_PLATFORM) --stage global_place

# equivalence of the placed netlist with the RTL
REF_LIBS = $(sort $(wildcard $(abspath $(FRC_KIT))/lib/asap7sc7p5t_*_SS_*)) \
    $(abspath $(FRC_KIT))/lib/fakeram_256x64.lib $(abspath $(FRC_KIT))/lib/fakeram7_256x32.lib
comma := ,

$(FRC_RESULTS)/ref.v: $(STAMPS)/synth.sum
	$(GATESYN) ref --top frc $(foreach lib,$(REF_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(FRC_RESULTS)/ref.findings -o $@ $(FRC_RTL) > $(FRC_LOGS)/ref.log 2>&1 || { tail -20 $(FRC_LOGS)/ref.log; exit 1; }

# eqcheck refuses paths through links and inputs in its own folder: it runs in the real
# folder behind build/, with its inputs one folder below.
eqcheck: $(FRC_RESULTS)/7_place.odb $(FRC_RESULTS)/ref.v
	$(eval EQ := $(realpath $(FRC_RESULTS))/eq)
	rm -rf $(EQ) && mkdir -p $(EQ)/in
	FRC_INPUT=$(FRC_RESULTS)/7_place.odb FRC_NETLIST=$(EQ)/scan.v $(LAYPNR) tools/netlist.tcl > $(FRC_LOGS)/eq_netlist.log 2>&1
	python3 tools/remove_ports.py $(EQ)/scan.v $(EQ)/in/net.v scan_out
	cp $(FRC_RESULTS)/ref.v $(FRC_RESULTS)/ref.v.boxes $(EQ)/in/
	cp -r $(FRC_RESULTS)/synth_stages $(EQ)/in/synth_stages
	sed "s|@LIBS@|$(subst $() ,$(comma) ,$(foreach lib,$(REF_LIBS),'$(lib)'))|" tools/eqcheck.yaml > $(EQ)/job.yaml
	cd $(EQ) && $(EQCHECK) --config job.yaml

# timing and size of the placed design in one mode
report: $(FRC_RESULTS)/7_place.odb
	FRC_INPUT=$< $(LAYPNR) flow/report.tcl > $(FRC_LOGS)/report_$(FRC_MODE).log 2>&1 || { tail -20 $(FRC_LOGS)/report_$(FRC_MODE).log; exit 1; }
	@grep -E "^report:|^Design area|^tns|^worst" $(FRC_LOGS)/report_$(FRC_MODE).log

# Pictures of the placed design, with and without the power grid. OpenROAD draws them
# without a window, where display controls are not available, so the grid is left out of a copy.
images: $(FRC_RESULTS)/7_place.def
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $< > $(FRC_RESULTS)/7_place_cells.def
	FRC_IMAGE_DEF=$(FRC_RESULTS)/7_place_cells.def FRC_IMAGE_PNG=$(abspath $(FRC_REPORTS))/7_place_cells.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(FRC_LOGS)/image.log 2>&1
	FRC_IMAGE_DEF=$< FRC_IMAGE_PNG=$(abspath $(FRC_REPORTS))/7_place_grid.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl >> $(FRC_LOGS)/image.log 2>&1
	rm $(FRC_RESULTS)/7_place_cells.def
