# Gauss-Jordan array bench: gj_array, one lane and gj_recip against the reference model

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/gj
RTL ?= $(ROOT)/rtl
SHELL := /bin/bash

SOURCES := \
	$(RTL)/clk_gate.v \
	$(RTL)/gj_array.v \
	$(RTL)/gj_lane.v \
	$(RTL)/gj_cmul.v \
	$(RTL)/gj_csa_tree.v \
	$(RTL)/gj_lzc.v \
	$(RTL)/gj_smear.v \
	$(RTL)/gj_add.v \
	$(RTL)/gj_booth.v \
	$(RTL)/gj_carry.v \
	$(RTL)/gj_round.v \
	$(RTL)/gj_recip.v \
	ICGx1_ASAP7_75t_R.v

VECTORS := $(BUILD)/gj_cases.hex $(BUILD)/gj_recip.hex $(BUILD)/gj_lane.hex

.PHONY: run vectors clean

# The summary line is the bench's last word; a run that ends without one fails
run: $(BUILD)/Vgj_tb $(VECTORS)
	@status=0; \
	$(BUILD)/Vgj_tb +cases=$(BUILD) > $(BUILD)/gj_tb.log 2>&1 || status=1; \
	grep -v -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/gj_tb.log; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/gj_tb.log | tail -n 1); \
	if [ -z "$$summary" ]; then summary="0 passed, 1 failed"; status=1; fi; \
	case "$$summary" in *" 0 failed") ;; *) status=1 ;; esac; \
	echo "$$summary"; \
	exit $$status

vectors: $(VECTORS)

$(VECTORS) &: make_vectors.py $(ROOT)/model/arklow_numerics.py
	mkdir -p $(BUILD)
	python3 make_vectors.py --out $(BUILD)

# The RTL is linted with every warning on before the bench is built
$(BUILD)/Vgj_tb: $(SOURCES) gj_tb.sv
	mkdir -p $(BUILD)
	verilator --lint-only -Wall --top-module gj_array $(SOURCES)
	verilator --binary --timing -j 4 --timescale 1ps/1ps --top-module gj_tb --Mdir $(BUILD) -o Vgj_tb \
		$(SOURCES) gj_tb.sv

clean:
	rm -rf $(BUILD)
