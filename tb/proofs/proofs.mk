# Formal proof that the port_last reset mutant is equivalent, and its bad-input runs

PROOF_DIR := build/proofs
PROOF_TASKS := ingress binning ring egress_sched
PROOF_COVER_TASKS := ingress_cover
PROOF_BAD_TASKS := ingress_port_last_inverse ingress_port_valid_reset
PROOF_MUTANTS := port_last_reset port_last_inverse port_valid_reset
PROOF_JOBS := 4

# registers each proof lets differ
PROOF_EXCEPT_ingress := port_last decode_last beat_last beat_early
PROOF_EXCEPT_binning := ring_write_last ring_write_early

.PHONY: proofs

proofs:
	@for tool in sby yosys yosys-smtbmc yices-smt2 python3; do \
	  command -v $$tool > /dev/null || { echo "proofs: $$tool not found"; exit 1; }; \
	done
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)/state $(PROOF_DIR)/logs
# kit cells of the clock gate and the clock mux
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic open;' \
	  '  always_latch if (!CLK) open = ENA | SE;' \
	  '  assign GCLK = CLK & open;' \
	  'endmodule' \
	  'module INVx2_ASAP7_75t_R (input logic A, output logic Y);' \
	  '  assign Y = ~A;' \
	  'endmodule' \
	  'module AO22x2_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);' \
	  '  assign Y = (A1 & A2) | (B1 & B2);' \
	  'endmodule' > $(PROOF_DIR)/kit_cells.sv
# mutated copies
	for mutant in $(PROOF_MUTANTS); do tb/proofs/mutate.sh $$mutant $(PROOF_DIR)/mutants/$$mutant; done
# register lists
	$(foreach module,$(PROOF_TASKS), \
	  yosys -q -l $(PROOF_DIR)/logs/state_$(module).log -p "read_slang rtl/frc_pkg.sv rtl/frc_$(module).sv \
	    rtl/frc_clock_gate.sv $(PROOF_DIR)/kit_cells.sv --top frc_$(module); proc; flatten; memory_collect; \
	    write_json $(PROOF_DIR)/state/frc_$(module).json" > /dev/null && \
	  python3 tb/proofs/state_list.py --json $(PROOF_DIR)/state/frc_$(module).json --top frc_$(module) \
	    --out $(PROOF_DIR)/state/frc_$(module)_state.svh --except $(PROOF_EXCEPT_$(module)) &&) true
# readers of the mutant's path in the whole block
	tb/proofs/readers.sh $(PROOF_DIR)/kit_cells.sv $(PROOF_DIR)/readers > $(PROOF_DIR)/readers.txt
	diff tb/proofs/readers.txt $(PROOF_DIR)/readers.txt
# the proof
	sby -f -j $(PROOF_JOBS) --prefix $(PROOF_DIR)/proof tb/proofs/proofs.sby $(PROOF_TASKS) $(PROOF_COVER_TASKS) \
	  > $(PROOF_DIR)/logs/proof.log 2>&1 || { tail -20 $(PROOF_DIR)/logs/proof.log; exit 1; }
	grep 'DONE' $(PROOF_DIR)/logs/proof.log
# Each bad mutant must end in a failed assertion, not in a pass or a tool error.
	sby -f -j $(PROOF_JOBS) --prefix $(PROOF_DIR)/proof tb/proofs/proofs.sby $(PROOF_BAD_TASKS) \
	  > $(PROOF_DIR)/logs/bad.log 2>&1 || true
	for task in $(PROOF_BAD_TASKS); do \
	  grep -q '^FAIL' $(PROOF_DIR)/proof_$$task/status || { echo "proofs: $$task did not fail"; exit 1; }; \
	  grep 'failed assertion' $(PROOF_DIR)/proof_$$task/logfile.txt; \
	done
	@echo "proofs: every proof passed and every bad mutant failed"
