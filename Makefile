SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

BUILD := build
UNITS := lib capture fft split corr frame stitch eth queue control

.PHONY: test lint generated doc-check flow-test xcheck release-gate model-test unit $(addprefix unit-,$(UNITS)) top-short synth pack checks \
        mutants model boot boot-plant release release-pnr release-top release-rates release-drain release-model release-ooc \
        flash-image clean release-golden release-flash-file

# continuous integration
test: lint generated doc-check model-test flow-test unit top-short xcheck synth pack checks mutants
	@echo "make test: all stages passed"

lint:
	verilator --lint-only -Wall flow/lint.vlt $$(ls tb/ecp5/*.sv tb/ecp5/*.v) \
	  $$(grep -v '^#' flow/sources.f) --top-module ffts_top -Wno-fatal 2>&1 | tee $(BUILD)/lint_verilator.log
	! grep -E '^%(Warning|Error)' $(BUILD)/lint_verilator.log
	yosys -q -p "read_slang -D SYNTHESIS --top ffts_top $$(yosys-config --datdir)/ecp5/cells_bb.v $$(grep -v '^#' flow/sources.f | tr '\n' ' '); hierarchy -check -top ffts_top"

generated:
	python3 tools/gen_twiddle.py $(BUILD)/fft_twiddle_rom.sv
	diff -q $(BUILD)/fft_twiddle_rom.sv rtl/signal/fft_twiddle_rom.sv

doc-check:
	python3 flow/check_doc_rst.py doc/*.rst
	python3 flow/check_index.py doc
	python3 flow/check_pins.py
	python3 flow/check_ports.py .
	python3 flow/check_registers.py .
	python3 flow/check_flash_image.py --doc doc/boot.rst

model-test:
	python3 -m pytest -q tests/model
	python3 tests/model/planted_faults.py

flow-test:
	python3 -m pytest -q tests/flow

unit: $(addprefix unit-,$(UNITS))

unit-lib:
	tb/unit/lib/run.sh
unit-capture:
	tb/unit/capture/run.sh
	tb/unit/capture/plant.sh $(BUILD)/capture/plant
unit-fft:
	tb/unit/fft/run.sh build/fft/unit
unit-split:
	tb/unit/split/run.sh
unit-corr:
	tb/unit/corr/run.sh
unit-frame:
	tb/unit/frame/run.sh
unit-stitch:
	tb/unit/stitch/run.sh
unit-eth:
	tb/unit/eth/run.sh build/eth/unit
unit-queue:
	tb/unit/queue/run.sh
unit-control:
	tb/control/run.sh $(BUILD)/control

TOP_CI_CASES := checker_selftest normal_dumps lane_fault_mid_frame coefficient_swap clipped_offset queue_link_pulled \
                queue_fill time_set_after_reset chop_phases
TOP_ALL_CASES := $(TOP_CI_CASES) realign_across_boundary realign_phase_step domain_resets front_door_load \
                 queue_rewind_mid_drain register_blocks queue_go_back_n phy_100_mbps measurement_mode pps_events \
                 late_ack_after_reset lane_stop_sweep queue_fill_measurement queue_reset_mid_drain reset_alone_status \
                 chop_edge_sweep chop_dump_ends chop_faults chop_signal_reset chop_queue_fill records_after_abandon

# a case listed in tests/known_failures.tsv must fail and every other case must pass
top-short:
	mkdir -p $(BUILD)/tb
	TB_JOBS=4 tb/top/run.sh $(TOP_CI_CASES) 2>&1 | tee $(BUILD)/tb/top_short.log || true
	python3 flow/expect_results.py $(BUILD)/tb/top_short.log $(TOP_CI_CASES)

xcheck:
	tb/xcheck/run.sh

synth:
	flow/synth.sh $(BUILD)/top
	python3 flow/crossings.py $(BUILD)/top/ffts_top.json --out $(BUILD)/top/crossings.txt | tail -1
	python3 tb/control/enable_fanout.py $(BUILD)/top/ffts_top.json registers.sig_handshake

pack: synth
	flow/pnr.sh 1 $(BUILD)/top --pack-only

checks:
	flow/test_checks.sh $(BUILD)/top/checks

mutants:
	python3 tools/mutate.py run --jobs 4

# outside continuous integration
model:
	formal/queue/run.sh $(BUILD)/model

boot:
	mkdir -p $(BUILD)/boot
	tb/boot/run.sh 2>&1 | tee $(BUILD)/boot/boot.log

boot-plant:
	tb/boot/plant.sh $(BUILD)/boot/plant

# longest parts first; flow/release.sh runs RELEASE_JOBS of them side by side, reports each and then
# assembles the flash file from the committed seed's primary image and the golden image
RELEASE_PARTS := release-pnr release-gate release-golden release-ooc release-top release-rates release-drain \
                 boot-plant boot release-model model

release:
	RELEASE_FINAL=release-flash-file flow/release.sh $(BUILD)/release-parts $(RELEASE_PARTS)

release-pnr:
	flow/full.sh $(BUILD)/release 1 2 3 4

release-top:
	mkdir -p $(BUILD)/tb
	tb/top/run.sh --coverage all 2>&1 | tee $(BUILD)/tb/top_all.log || true
	python3 flow/expect_results.py $(BUILD)/tb/top_all.log $(TOP_ALL_CASES)
	python3 tb/top/coverage.py --info $(BUILD)/tb/coverage.info | tail -2

# full-length dumps of 196 frames, the register minimum, so the image keeps its MIN_DUMP_FRAMES
release-rates:
	mkdir -p $(BUILD)/tb
	TB_BUILD=$(BUILD)/rates TB_DUMP_FRAMES=196 TB_JOBS=4 TB_TIMEOUT=14400 \
	  tb/top/run.sh --rates full_rates 2>&1 | tee $(BUILD)/tb/rates.log || true
	grep '^RATE' $(BUILD)/rates/full_rates/sim.log
	python3 flow/expect_results.py $(BUILD)/tb/rates.log full_rates
	tb/top/rate_plant.sh $(BUILD)/rate_plant

# the queue fills with full records of 9-frame dumps, the shortest that the SDRAM writes as fast as they
# come, and drains with 196-frame dumps; the judge must also fail on the 10.4 us per datagram once budgeted
release-drain:
	mkdir -p $(BUILD)/tb
	TB_BUILD=$(BUILD)/drain TB_DUMP_FRAMES=9 TB_JOBS=3 TB_TIMEOUT=7200 \
	  tb/top/run.sh --drain full_drain 2>&1 | tee $(BUILD)/tb/drain.log || true
	grep '^RATE' $(BUILD)/drain/full_drain/sim.log
	python3 tb/top/check_drain.py $(BUILD)/drain/full_drain/sim.log
	! python3 tb/top/check_drain.py $(BUILD)/drain/full_drain/sim.log --datagram-us 10.4

release-model:
	python3 tools/model_acceptance.py images
	python3 tools/model_acceptance.py stitch

release-ooc:
	flow/ooc_all.sh $(BUILD)/ooc

release-gate:
	tb/gate/run.sh normal_dumps
	tb/xcheck/run.sh --plants
	tb/unit/corr/plant.sh
	tb/unit/stitch/plant.sh $(BUILD)/stitch/plant
	tb/unit/eth/plant.sh $(BUILD)/eth/plant
	tb/control/plant.sh $(BUILD)/control/plant
	tb/top/plant.sh $(BUILD)/tb_plant

# golden and primary image from the same sources, on one seed each, in one flash file
FLASH_SEED ?= 1

flash-image:
	python3 flow/check_pins.py
	GOLDEN=1 flow/synth.sh $(BUILD)/golden
	flow/pnr.sh $(FLASH_SEED) $(BUILD)/golden
	GOLDEN=0 flow/synth.sh $(BUILD)/primary
	flow/pnr.sh $(FLASH_SEED) $(BUILD)/primary
	flow/flash_image.sh $(BUILD)/golden/seed$(FLASH_SEED)/ffts_top.bit \
	  $(BUILD)/primary/seed$(FLASH_SEED)/ffts_top.bit $(BUILD)/flash.bin

# the release builds the golden image on three seeds beside the primary seeds, and assembles the
# first golden seed that passes every check with the primary image's committed seed
release-golden:
	flow/golden.sh $(BUILD)/golden 1 2 3

release-flash-file:
	test -s $(BUILD)/golden/chosen_seed || { echo "no golden seed was chosen"; exit 1; }
	flow/flash_image.sh $(BUILD)/golden/seed$$(cat $(BUILD)/golden/chosen_seed)/ffts_top.bit \
	  $(BUILD)/release/seed1/ffts_top.bit $(BUILD)/flash.bin

clean:
	rm -rf $(BUILD)/*
