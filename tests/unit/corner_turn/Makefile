# ----------------------------------------------------------------------------
# Makefile : corner-turn unit bench with synthetic rows and a memory model
# ----------------------------------------------------------------------------
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/corner_turn
BENCH := $(BUILD)/obj/Vtb_corner_turn
SINGLE := $(BUILD)/obj_single/Vtb_corner_turn
CHECK := python3 $(CURDIR)/check_hologram.py

RTL := $(addprefix $(ROOT)/rtl/, \
         cgh_tables_pkg.sv cgh_fft_track.sv cgh_fft_butterfly.sv cgh_fft_twiddle.sv \
         cgh_fft_delay_512.sv cgh_fft_delay_256.sv cgh_sample_delay.sv \
         cgh_sample_delay_ram.sv cgh_clock_gate.sv cgh_regfile_128x64.sv cgh_regfile_64x64.sv \
         cgh_fft.sv cgh_send_queue.sv cgh_field_writer.sv cgh_field_reader.sv \
         cgh_column_control.sv cgh_stripe_buffer.sv cgh_sram_256x256.sv \
         cgh_threshold.sv cgh_corner_turn.sv \
         macros/fakeram7_256x256.sv macros/fakeregfile_128x64.sv \
         macros/fakeregfile_64x64.sv) \
       $(ROOT)/tests/cells/ICGx8DC_ASAP7_75t_L.sv

# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------
# normal   three contiguous subframes, legal write stalls and read latencies
# discard  a subframe discarded after 200 row pairs, its page reused
# gap      gaps between subframes and one response with none outstanding
# drop     ctw_ready low for 3,000 cycles, beyond the rule
# late     reads slower than guaranteed, still at full rate
# slow     reads far slower than guaranteed, passes end at the page guard
# single   two subframes at one lane
SCENARIOS := normal discard gap drop late slow

normal_ARGS  := +subframes=3 +seed=1
discard_ARGS := +subframes=4 +discard=1 +cut=200 +seed=3
gap_ARGS     := +subframes=3 +gap=5000 +spurious=1 +seed=5
drop_ARGS    := +subframes=3 +ctw_mode=2 +stall_at=600000 +stall_len=3000 +seed=4
late_ARGS    := +subframes=3 +rsp_min=300 +rsp_max=500 +req_gap=12 +seed=8
slow_ARGS    := +subframes=4 +rsp_min=600 +rsp_max=1200 +seed=7 +limit=6000000

CHECKED := normal discard slow

.PHONY: all build $(SCENARIOS) single fault

all: $(SCENARIOS) single

build: $(BENCH)

$(BENCH): $(RTL) tb_corner_turn.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSEDSIGNAL \
	  --top-module tb_corner_turn -Mdir $(BUILD)/obj $(RTL) tb_corner_turn.sv > $(BUILD)/build.log

$(SINGLE): $(RTL) tb_corner_turn.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSEDSIGNAL -GLANES=1 \
	  --top-module tb_corner_turn -Mdir $(BUILD)/obj_single $(RTL) tb_corner_turn.sv > $(BUILD)/build_single.log

single: $(SINGLE)
	cd $(BUILD) && $(SINGLE) +subframes=2 +dump=single.hologram > single.log
	@grep -h "passed\|FIGURE" $(BUILD)/single.log
	$(CHECK) $(BUILD)/single.hologram | tail -1

$(SCENARIOS): $(BENCH)
	cd $(BUILD) && $(BENCH) $($@_ARGS) +dump=$@.hologram > $@.log
	@grep -h "passed\|FIGURE" $(BUILD)/$@.log
	@if echo "$(CHECKED)" | grep -qw $@; then $(CHECK) $(BUILD)/$@.hologram | tail -1; fi

# One corrupted field word must make both checks fail
fault: $(BENCH)
	cd $(BUILD) && ! $(BENCH) +subframes=2 +corrupt=5000 +dump=fault.hologram > fault.log
	@grep -h "FAIL\|passed" $(BUILD)/fault.log
	! $(CHECK) $(BUILD)/fault.hologram
