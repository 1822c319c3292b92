# ============================================================================
# scan.mk
# Simulator rules for the scan shift check
# ============================================================================

SCAN_NETLIST   ?= $(BUILD)/final/$(DESIGN).v
SCAN_CHAINS    ?= $(BUILD)/3_place/scan_chains.txt
SCAN_DIR       ?= $(BUILD)/scan
SCAN_TIMEOUT   ?= 600
SCAN_THREADS   ?= 2
SCAN_KIT_CELLS := $(foreach group,AO OA INVBUF SIMPLE,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_*.v)) \
                  $(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)
SCAN_SOURCES   := tb/scan/tb_scan_shift.sv tb/scan/scan_cells.sv tb/scan/chain_trace.py $(wildcard tb/models/*.sv)

.PHONY: scan-check

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models only the RVT names. Its gates and empty physical cells are
# copied for every threshold, and the flip-flops come from
# tb/scan/scan_cells.sv instead of its sequential file.
$(SCAN_DIR)/cells.v: $(SCAN_KIT_CELLS)
	@test $(words $(SCAN_KIT_CELLS)) -eq 5 || { echo "no gate models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	@for flavour in R L SL; do \
	    for file in $(SCAN_KIT_CELLS); do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file; \
	    done; \
	done > $@.new
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Chain trace and shift simulation
# ----------------------------------------------------------------------------

# Both steps run even when the trace fails, and either fails the target. A
# run that ends without the bench's PASS line counts as failed.
scan-check: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/cells.v $(SCAN_SOURCES)
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/chains.svh $(SCAN_DIR)/shift.log
	@python3 tb/scan/chain_trace.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --header $(SCAN_DIR)/chains.svh > $(SCAN_DIR)/trace.txt 2>&1; trace=$$?; \
	cat $(SCAN_DIR)/trace.txt; \
	test -s $(SCAN_DIR)/chains.svh || exit 1; \
	start=$$(date +%s); \
	timeout $(SCAN_TIMEOUT) poppy sim --timescale 1ns/1ps -nospecify \
	    --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --seed 1 \
	    +incdir+$(SCAN_DIR) --top tb_scan_shift tb/scan/tb_scan_shift.sv $(SCAN_NETLIST) \
	    -v tb/scan/scan_cells.sv $(foreach model,$(wildcard tb/models/*.sv),-v $(model)) -v $(SCAN_DIR)/cells.v \
	    > $(SCAN_DIR)/shift.log 2>&1; shift=$$?; \
	[ $$shift -ne 124 ] || echo "shift simulation stopped after $(SCAN_TIMEOUT) s"; \
	if grep -q '^chain ' $(SCAN_DIR)/shift.log; then \
	    sed -n '/^chain /,$$p' $(SCAN_DIR)/shift.log | grep -v '^ *$$' | tail -n 40; \
	else \
	    tail -n 20 $(SCAN_DIR)/shift.log; \
	fi; \
	grep -q '^PASS scan shift' $(SCAN_DIR)/shift.log || shift=1; \
	echo "shift simulation: exit $$shift after $$(( $$(date +%s) - start )) s, log $(SCAN_DIR)/shift.log"; \
	[ $$trace -eq 0 ] && [ $$shift -eq 0 ]
