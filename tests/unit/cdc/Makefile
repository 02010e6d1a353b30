ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/infra/unit
RTL := $(ROOT)/rtl
MODELS := $(ROOT)/models
VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --no-sched-zero-delay -j 4

FIFO_RTL := $(RTL)/rst_sync.sv $(RTL)/cdc_reset_handshake.sv $(RTL)/cdc_fifo.sv
FIFO_UNIT := $(FIFO_RTL) cdc_fifo_unit.sv

PATH_RTL := $(RTL)/ssbm_pkg.sv $(RTL)/sync_2ff.sv $(FIFO_RTL) $(RTL)/settings_tx.sv $(RTL)/settings_rx.sv \
	$(RTL)/ingest.sv $(RTL)/sample_fifo_write.sv $(RTL)/sample_fifo_read.sv $(RTL)/sram_2clk_64x64.sv \
	$(MODELS)/fakeregfile_64x64.sv $(RTL)/reader.sv

WRAPPER_RTL := kit_cells.sv $(RTL)/clock_mux.sv $(RTL)/clock_gate.sv $(RTL)/rst_sync.sv $(RTL)/sync_2ff.sv \
	$(RTL)/dl_pipe.sv $(RTL)/sram_2clk_64x64.sv $(MODELS)/fakeregfile_64x64.sv

PASS = | tee $(BUILD)/$@/$(1).log | grep -q "^BENCH PASS"

.PHONY: all wrappers cdc_fifo cdc_fifo_jitter cdc_fifo_window sample_path

all: wrappers cdc_fifo cdc_fifo_jitter cdc_fifo_window sample_path

# BUILDS
$(BUILD)/wrappers/Vwrappers_tb: wrappers_tb.sv $(WRAPPER_RTL)
	mkdir -p $(@D)
	$(VERILATOR) --top-module wrappers_tb -Mdir $(@D) $(WRAPPER_RTL) wrappers_tb.sv

$(BUILD)/cdc_fifo/Vcdc_fifo_tb: cdc_fifo_tb.sv $(RTL)/sync_2ff.sv $(FIFO_UNIT)
	mkdir -p $(@D)
	$(VERILATOR) --top-module cdc_fifo_tb -Mdir $(@D) $(RTL)/sync_2ff.sv $(FIFO_UNIT) cdc_fifo_tb.sv

# The same bench with a synchronizer whose first stage resolves late at random
$(BUILD)/cdc_fifo_jitter/Vcdc_fifo_tb: cdc_fifo_tb.sv sync_2ff_jitter.sv $(FIFO_UNIT)
	mkdir -p $(@D)
	$(VERILATOR) --top-module cdc_fifo_tb -Mdir $(@D) sync_2ff_jitter.sv $(FIFO_UNIT) cdc_fifo_tb.sv

# The same bench on a netlist of the FIFO and its reset synchronizers in which
# every flop without an asynchronous reset is a window_flop. Zero-delay
# simulation puts a reset between edges, so this is where a reset that reaches
# several flops unregistered can split a push.
$(BUILD)/cdc_fifo_window/netlist.sv: window_flops.ys $(RTL)/sync_2ff.sv $(FIFO_UNIT)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang $(RTL)/sync_2ff.sv $(FIFO_UNIT); script window_flops.ys; write_verilog -noattr $@"

$(BUILD)/cdc_fifo_window/Vcdc_fifo_tb: cdc_fifo_tb.sv window_flop.sv $(BUILD)/cdc_fifo_window/netlist.sv
	$(VERILATOR) -DWINDOW_FLOPS --top-module cdc_fifo_tb -Mdir $(@D) window_flop.sv $(@D)/netlist.sv cdc_fifo_tb.sv

$(BUILD)/sample_path/Vsample_path_tb: sample_path_tb.sv $(PATH_RTL)
	mkdir -p $(@D)
	$(VERILATOR) --top-module sample_path_tb -Mdir $(@D) $(PATH_RTL) sample_path_tb.sv

# RUNS
wrappers: $(BUILD)/wrappers/Vwrappers_tb
	$< $(call PASS,run)

# Clock pairs of the crossings: core to ring, ring to core, fb to core, core to fb
cdc_fifo: $(BUILD)/cdc_fifo/Vcdc_fifo_tb
	$< +wperiod_ps=1000 +rperiod_ps=10000 +seed=1 $(call PASS,core_ring)
	$< +wperiod_ps=10000 +rperiod_ps=1000 +seed=2 $(call PASS,ring_core)
	$< +wperiod_ps=8138 +rperiod_ps=1000 +push_pct=100 +pop_pct=100 +seed=3 $(call PASS,fb_core)
	$< +wperiod_ps=1000 +rperiod_ps=8138 +push_pct=100 +pop_pct=100 +seed=4 $(call PASS,core_fb)

cdc_fifo_jitter: $(BUILD)/cdc_fifo_jitter/Vcdc_fifo_tb
	$< +wperiod_ps=1000 +rperiod_ps=10000 +run_ns=1000000 +seed=11 $(call PASS,core_ring)
	$< +wperiod_ps=10000 +rperiod_ps=1000 +run_ns=1000000 +seed=12 $(call PASS,ring_core)
	$< +wperiod_ps=8138 +rperiod_ps=1000 +push_pct=100 +run_ns=1000000 +seed=13 $(call PASS,fb_core)
	$< +wperiod_ps=1000 +rperiod_ps=8138 +pop_pct=100 +run_ns=1000000 +seed=14 $(call PASS,core_fb)

# Every reset of one side inside the capture window of a push or pop edge. A
# fast writer takes few pushes, so that its word reaches the reader at once.
cdc_fifo_window: $(BUILD)/cdc_fifo_window/Vcdc_fifo_tb
	$< +wperiod_ps=1000 +rperiod_ps=10000 +push_pct=5 +pop_pct=100 +run_ns=2000000 +seed=21 $(call PASS,core_ring)
	$< +wperiod_ps=10000 +rperiod_ps=1000 +seed=22 $(call PASS,ring_core)
	$< +wperiod_ps=8138 +rperiod_ps=1000 +seed=23 $(call PASS,fb_core)
	$< +wperiod_ps=1000 +rperiod_ps=8138 +push_pct=5 +pop_pct=100 +run_ns=2000000 +seed=24 $(call PASS,core_fb)

sample_path: $(BUILD)/sample_path/Vsample_path_tb
	$< $(call PASS,run)
