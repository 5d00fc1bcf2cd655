# Mahanadi-RBB: model, simulation, implementation and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 6

.PHONY: all model cases selftest bench mutants mutant-proofs coverage xcheck early early-rbb_rx early-rbb_top check check-sim check-flow ci-rx-views signoff

all: check

# Reference model and the test cases it writes
model: selftest cases

selftest:
	$(PYTHON) -m model.selftest

cases:
	$(PYTHON) -m model.generate --out tests/cases

# Testbench on RTL through signoff, one level at a time
bench: bench-rbb_rx bench-rbb_top

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/$*.bench

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/$*.mutants

mutants: mutants-rbb_rx mutants-rbb_top

# Miter proofs that a surviving mutant changes no output of its module. MUTANT_EDIT
# replaces the proof's own edit, to run a harness on another mutant of the same module.
MUTANT_PROOFS := rx93_accumulator_busy rx92_sts_gate

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

mutant-proof-%:
	tclsh scripts/mutant_proofs/mutate.tcl $(or $(MUTANT_EDIT),scripts/mutant_proofs/$*.edit) build/mutant_proofs/$*/mutated
	sby -f -d build/mutant_proofs/$*/proof scripts/mutant_proofs/$*.sby

# The partition testbench at 48 lanes, the widest LANES that the specification accepts; the
# sign-off runs are at the RTL's 24 (own check, scripts/bench_lanes.sh). window_pulls is written
# for 24 lanes (its bursts are in blocks 4 and 5, and 48 lanes make 3 blocks), and window_slip's
# position loop covers no position at 48, so neither runs here.
BENCH_LANES := 48
BENCH_LANES_RUNS := rotation search_hold final_cir late_twice dc_step window_wrap symbol_power sts \
                    sts_chips cir_hold preamble_pulls reset_boundary slip_edges
.PHONY: bench-lanes bench-lanes-bad

bench-lanes:
	scripts/bench_lanes.sh $(BENCH_LANES) $(BENCH_LANES_RUNS)

# The same on the RTL copy of tests/cases/checks_bad/preload_shift.edit, which must fail
bench-lanes-bad:
	tclsh scripts/mutant_proofs/mutate.tcl tests/cases/checks_bad/preload_shift.edit build/own/bench_lanes_bad/rtl
	BENCH_LANES_WORK=$(CURDIR)/build/own/bench_lanes_bad/$(BENCH_LANES) scripts/bench_lanes.sh $(BENCH_LANES) \
	  $(BENCH_LANES_RUNS) FILE=build/own/bench_lanes_bad/rtl/rbb_stream_control.sv

# No one-bit output unknown after reset (four-state Icarus)
xcheck:
	scripts/xcheck.sh

# Implementation flow of both levels
include flow/flow.mk
include eco/eco.mk

# Constraints and taps before routing
early-rbb_rx: rx-place
	$(SIGNOFF) run signoff/rbb_rx.toml --early build/rbb_rx/place.odb -j $(SIGNOFF_JOBS)

# The top's early run times the partition from its views at every corner
early-rbb_top: top-synth rx-views
	$(SIGNOFF) run signoff/rbb_top.toml --early build/rbb_top/synth.v -j $(SIGNOFF_JOBS)

early: early-rbb_rx early-rbb_top

coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/$*.coverage

coverage: coverage-rbb_rx coverage-rbb_top

# Everything that CI runs on a landing, in four lanes side by side. The top's mutant
# check is the longest lane: with 3 jobs it took 1,386 s among CI's lanes (commit
# 106f404), with 6 jobs 803 s beside an eight-thread flow run, so it has six. The flow
# has eight threads.
.PHONY: check-mutants-top check-mutants-rx
check:
	$(MAKE) -j4 --output-sync=line check-mutants-top check-mutants-rx check-sim check-flow

check-mutants-top:
	$(MAKE) SIGNOFF_JOBS=6 mutants-rbb_top

check-mutants-rx:
	$(MAKE) SIGNOFF_JOBS=3 mutants-rbb_rx

check-sim:
	$(MAKE) SIGNOFF_JOBS=3 selftest xcheck bench coverage mutant-proofs bench-lanes

check-flow:
	$(MAKE) rx-place rx-check early-rbb_rx ci-rx-views
	$(MAKE) -o $(RX_BUILD)/views/rbb_rx_slow.lib early-rbb_top

# CI stops the partition at placement, so the top's early run reads views of
# the placed partition, written the same way as the final ones
ci-rx-views: rx-place
	@mkdir -p $(RX_BUILD)/logs
	rm -rf $(RX_BUILD)/views_final
	for corner in ss tt ff; do \
	  RBB_VIEW_STAGE=place RBB_CORNER=$$corner $(OPENROAD) flow/rbb_rx/views.tcl > $(RX_BUILD)/logs/views_place_$$corner.log 2>&1 \
	    || { tail -n 30 $(RX_BUILD)/logs/views_place_$$corner.log; exit 1; }; \
	done
	rm -rf $(RX_BUILD)/views
	mv $(RX_BUILD)/views_final $(RX_BUILD)/views

# The project's own checks beyond the sign-off command, on the final files of both levels
OWN := build/own
.PHONY: own-checks flat-timing clock-check ir-split channel-cuts adc-depth scan-flush final-checks write-stage

own-checks: flat-timing clock-check ir-split channel-cuts adc-depth scan-flush final-checks write-stage

flat-timing:
	@mkdir -p $(OWN)
	@status=0; for corner in ss tt ff; do for mode in func shift; do \
	  RBB_MODE=$$mode RBB_CORNER=$$corner RBB_WORK=$(OWN) sta -no_init -threads 1 -exit scripts/flat_timing.tcl \
	    > $(OWN)/flat_timing.$$mode.$$corner.log 2>&1 || status=1; \
	  grep -E 'MISS|misses' $(OWN)/flat_timing.$$mode.$$corner.log; done; done; exit $$status

clock-check:
	@mkdir -p $(OWN)
	@status=0; for corner in ss ff; do \
	  RBB_CORNER=$$corner RBB_WORK=$(OWN) sta -no_init -threads 1 -exit scripts/clock_check.tcl \
	    > $(OWN)/clock_check.$$corner.log 2>&1 || status=1; \
	  grep -E 'MISS|misses' $(OWN)/clock_check.$$corner.log; done; exit $$status

# The top takes each copy's power and own drop from the partition's run
ir-split:
	@mkdir -p $(OWN)
	@status=0; for level in rbb_rx rbb_top; do \
	  RBB_LEVEL=$$level RBB_WORK=$(OWN)/ir openroad -no_init -threads 1 -exit scripts/ir_split.tcl \
	    > $(OWN)/ir_split.$$level.log 2>&1 || status=1; \
	  grep -E 'MISS|misses' $(OWN)/ir_split.$$level.log; done; exit $$status

channel-cuts:
	@mkdir -p $(OWN)
	openroad -no_init -threads 1 -exit scripts/channel_cuts.tcl > $(OWN)/channel_cuts.log 2>&1 || { tail -n 15 $(OWN)/channel_cuts.log; exit 1; }
	@tail -n 14 $(OWN)/channel_cuts.log

adc-depth:
	$(PYTHON) scripts/adc_depth_check.py --top build/rbb_top/synth.v --rx build/rbb_rx/synth.v --work $(OWN)/adc_synth
	$(PYTHON) scripts/adc_depth_check.py --top build/rbb_top/final.v --rx build/rbb_rx/final.v --work $(OWN)/adc_final

scan-flush:
	$(PYTHON) scripts/scan_shift_check.py --netlist build/rbb_rx/final.v --top rbb_rx --chains scan_in:scan_out \
	  --clocks core_clk adc_clk --set scan_en=1 --set test_mode=1 --work $(OWN)/scan_rbb_rx
	$(PYTHON) scripts/scan_shift_check.py --netlist build/rbb_top/final.v --netlist build/rbb_rx/final.v --top rbb_top \
	  --chains scan_in:scan_out --clocks core_clk adc_clk --set scan_en=1 --set test_mode=1 --work $(OWN)/scan_rbb_top

# The partition's bank write stage against the 150 ps that the saturation change needs
write-stage:
	@mkdir -p $(OWN)
	sta -no_init -threads 1 -exit scripts/write_stage_slack.tcl > $(OWN)/write_stage.log 2>&1 || { tail -n 3 $(OWN)/write_stage.log; exit 1; }
	@tail -n 1 $(OWN)/write_stage.log

# Floorplan, utilization and SLVT targets on the final databases
final-checks:
	RBB_LEVEL=rbb_rx RBB_PLACED=build/rbb_rx/final.odb openroad -no_init -threads 1 -exit scripts/floorplan_check.tcl
	RBB_LEVEL=rbb_top RBB_PLACED=build/rbb_top/final.odb openroad -no_init -threads 1 -exit scripts/floorplan_check.tcl

# Full sign-off of every level from a clean checkout: both levels to GDS with
# their parasitics and views, the command at each level, then the own checks, then
# the saturation change on the partition's final database
signoff: rx-handoff top-handoff
	$(SIGNOFF) run signoff/rbb_rx.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/rbb_top.toml -j $(SIGNOFF_JOBS)
	$(MAKE) own-checks
	$(MAKE) eco-saturation
	$(SIGNOFF) run signoff/rbb_rx_saturation.toml -j $(SIGNOFF_JOBS)
