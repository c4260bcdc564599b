THROUGHPUT_DIR = $(BUILD)/throughput
THROUGHPUT_CASE ?= six_camera_road
THROUGHPUT_PLUSARGS ?=
THROUGHPUT_CELLS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
THROUGHPUT_BENCH := tb/ahb_master.sv tb/interval_reader.sv tb/scatter_sink.sv bench/throughput_tb.sv

.PHONY: throughput

# one frame of the case on the RTL, checked against the model, with its cycle counts
# A run passes only on a zero exit with BENCH PASS in its log.
throughput:
	@mkdir -p $(THROUGHPUT_DIR)
	python3 checks/reset_runs.py files --top $(TOP) --models $(THROUGHPUT_CELLS) --rtl $(RTL) \
	  --macros $(sort $(wildcard tb/models/*.v)) --bench $(THROUGHPUT_BENCH) \
	  --work $(THROUGHPUT_DIR) --output $(THROUGHPUT_DIR)/files.f
	$(call simulate_pinned,$(THROUGHPUT_DIR)/files.f,throughput_tb,+case=$(THROUGHPUT_CASE) $(THROUGHPUT_PLUSARGS)) \
	  2>&1 | tee $(THROUGHPUT_DIR)/$(THROUGHPUT_CASE).log
	@grep -q '^BENCH PASS' $(THROUGHPUT_DIR)/$(THROUGHPUT_CASE).log
	@grep '^THROUGHPUT ' $(THROUGHPUT_DIR)/$(THROUGHPUT_CASE).log
