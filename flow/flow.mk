# Implementation flow of rbb_rx and rbb_top (include from the project Makefile or run with make -f)

RBB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Runs repeat exactly at a fixed thread count
NUM_CORES := 8
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit

# DFFHQx4 has no scan twin, so synthesis maps every flop to DFFHQN
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Content stamps: a stage depends on the content of its scripts and sources, not on
# their dates, so a fresh checkout beside a kept build folder redoes nothing, and an
# edit redoes the stages from the one that reads the edited file
STAMP_DIR := $(RBB_ROOT)/build/stamps
content = $(shell $(RBB_ROOT)/scripts/content_stamp.sh $(STAMP_DIR)/$(1) $(2))$(STAMP_DIR)/$(1)

# Run one stage script from the project root, keeping its log
# $(1) level, $(2) stage
define run_stage
	@mkdir -p $(RBB_ROOT)/build/$(1)/logs
	cd $(RBB_ROOT) && $(OPENROAD) flow/$(1)/$(2).tcl > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/$(2).log; exit 1; }
	@grep -E '^(floorplan|macros|pins|scan|taps|pdn|place|stitch|timing|utilization)' $(RBB_ROOT)/build/$(1)/logs/$(2).log || true
endef

# rbb_rx: synthesis
RX_BUILD := $(RBB_ROOT)/build/rbb_rx
RX_RTL := rbb_rx.sv rbb_rx_control.sv rbb_rx_ingress.sv rbb_ingress_fifo.sv rbb_unpack.sv \
  rbb_dc_removal.sv rbb_power_estimate.sv rbb_rotator.sv rbb_sine_lookup.sv rbb_sts_correlator.sv \
  rbb_tap_counter.sv rbb_index_match.sv rbb_accumulator.sv rbb_accumulator_sets.sv rbb_search.sv rbb_window_register.sv \
  rbb_stream_control.sv rbb_lanes.sv rbb_lane.sv rbb_discriminator.sv rbb_power_sum.sv \
  rbb_serial_square.sv rbb_report_node.sv rbb_bank.sv rbb_clock_gate.sv rbb_sync_2ff.sv

.PHONY: rx-synth rx-floorplan rx-place rx-cts rx-route rx-route-eco rx-final rx-gds rx-spef rx-image rx-check rx-views rx-handoff
rx-synth: $(RX_BUILD)/synth.v

$(RX_BUILD)/synth.v: $(call content,rbb_rx_synth_v,$(addprefix $(RBB_ROOT)/rtl/,$(RX_RTL)) $(RBB_ROOT)/flow/rbb_rx/config.mk $(RBB_ROOT)/constraints/rbb_rx.sdc)
	@mkdir -p $(RX_BUILD)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(RBB_ROOT)/flow/rbb_rx/config.mk \
	  WORK_HOME=$(RX_BUILD)/orfs RBB_ROOT=$(RBB_ROOT) RX_RTL="$(RX_RTL)" \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $(RX_BUILD)/orfs/results/asap7/rbb_rx/base/1_2_yosys.v \
	  > $(RX_BUILD)/logs/synth.log 2>&1 || { tail -n 30 $(RX_BUILD)/logs/synth.log; exit 1; }
	cp $(RX_BUILD)/orfs/results/asap7/rbb_rx/base/1_2_yosys.v $@
	@grep -A3 'Chip area' $(RX_BUILD)/orfs/reports/asap7/rbb_rx/base/synth_stat.txt | head -4

# rbb_rx: floorplan, one database per stage
rx-floorplan: $(RX_BUILD)/pdn.odb

$(RX_BUILD)/floorplan.odb: $(RX_BUILD)/synth.v $(call content,rbb_rx_floorplan_odb,$(RBB_ROOT)/constraints/rbb_rx.sdc $(RBB_ROOT)/flow/rbb_rx/floorplan.tcl $(RBB_ROOT)/flow/common/setup.tcl)
	$(call run_stage,rbb_rx,floorplan)
$(RX_BUILD)/macros.odb: $(RX_BUILD)/floorplan.odb $(call content,rbb_rx_macros_odb,$(RBB_ROOT)/flow/rbb_rx/macros.tcl)
	$(call run_stage,rbb_rx,macros)
$(RX_BUILD)/pins.odb: $(RX_BUILD)/macros.odb $(call content,rbb_rx_pins_odb,$(RBB_ROOT)/flow/rbb_rx/pins.tcl)
	$(call run_stage,rbb_rx,pins)
$(RX_BUILD)/scan.odb: $(RX_BUILD)/pins.odb $(call content,rbb_rx_scan_odb,$(RBB_ROOT)/flow/rbb_rx/scan.tcl $(RBB_ROOT)/flow/common/scan_swap.tcl)
	$(call run_stage,rbb_rx,scan)
$(RX_BUILD)/taps.odb: $(RX_BUILD)/scan.odb $(call content,rbb_rx_taps_odb,$(RBB_ROOT)/flow/rbb_rx/taps.tcl)
	$(call run_stage,rbb_rx,taps)
$(RX_BUILD)/pdn.odb: $(RX_BUILD)/taps.odb $(call content,rbb_rx_pdn_odb,$(RBB_ROOT)/flow/rbb_rx/pdn.tcl)
	$(call run_stage,rbb_rx,pdn)

# rbb_rx: placement
rx-place: $(RX_BUILD)/place.odb

$(RX_BUILD)/global_place.odb: $(RX_BUILD)/pdn.odb $(call content,rbb_rx_global_place_odb,$(RBB_ROOT)/flow/rbb_rx/global_place.tcl)
	$(call run_stage,rbb_rx,global_place)
$(RX_BUILD)/stitch.odb: $(RX_BUILD)/global_place.odb $(call content,rbb_rx_stitch_odb,$(RBB_ROOT)/flow/rbb_rx/stitch.tcl $(RBB_ROOT)/flow/common/scan_stitch.tcl)
	$(call run_stage,rbb_rx,stitch)
$(RX_BUILD)/place.odb: $(RX_BUILD)/stitch.odb $(call content,rbb_rx_place_odb,$(RBB_ROOT)/flow/rbb_rx/place.tcl $(RBB_ROOT)/flow/common/fanout.tcl)
	$(call run_stage,rbb_rx,place)

# rbb_rx: clock trees, then repair against them
rx-cts: $(RX_BUILD)/post_cts.odb

$(RX_BUILD)/cts.odb: $(RX_BUILD)/place.odb $(call content,rbb_rx_cts_odb,$(RBB_ROOT)/flow/rbb_rx/cts.tcl $(RBB_ROOT)/flow/common/reports.tcl)
	$(call run_stage,rbb_rx,cts)
$(RX_BUILD)/post_cts.odb: $(RX_BUILD)/cts.odb $(call content,rbb_rx_post_cts_odb,$(RBB_ROOT)/flow/rbb_rx/post_cts.tcl)
	$(call run_stage,rbb_rx,post_cts)

# rbb_rx: global and detailed route
rx-route: $(RX_BUILD)/route.odb

$(RX_BUILD)/global_route.odb: $(RX_BUILD)/post_cts.odb $(call content,rbb_rx_global_route_odb,$(RBB_ROOT)/flow/rbb_rx/global_route.tcl)
	$(call run_stage,rbb_rx,global_route)
$(RX_BUILD)/route.odb: $(RX_BUILD)/global_route.odb $(call content,rbb_rx_route_odb,$(RBB_ROOT)/flow/rbb_rx/route.tcl)
	$(call run_stage,rbb_rx,route)

# rbb_rx: slew and hold repair against the routed wires, extracted in a session of its own
rx-route-eco: $(RX_BUILD)/route_eco.odb

$(RX_BUILD)/route_eco_in.spef: $(RX_BUILD)/route.odb $(call content,rbb_rx_route_eco_in_spef,$(RBB_ROOT)/flow/rbb_rx/route_eco_extract.tcl $(RBB_ROOT)/flow/common/eco.tcl)
	$(call run_stage,rbb_rx,route_eco_extract)
$(RX_BUILD)/route_eco.odb: $(RX_BUILD)/route_eco_in.spef $(call content,rbb_rx_route_eco_odb,$(RBB_ROOT)/flow/rbb_rx/route_eco.tcl $(RBB_ROOT)/flow/common/eco.tcl)
	$(call run_stage,rbb_rx,route_eco)

# rbb_rx: fill, final database, DEF and netlist
rx-final: $(RX_BUILD)/final.odb

# The routed database that the final stage takes: route_eco, the threshold swaps (and
# only if needed buffers) on the extracted wires, or route (RX_ROUTED=route) for the
# detailed route alone. rx-18's route read -0.53 ps of setup at SS and +0.07 ps of hold
# at FF once extracted.
RX_ROUTED ?= route_eco
$(RX_BUILD)/final.odb: export RBB_ROUTED_STAGE := $(RX_ROUTED)
$(RX_BUILD)/final.odb: $(RX_BUILD)/$(RX_ROUTED).odb $(call content,rbb_rx_final_odb,$(RBB_ROOT)/flow/rbb_rx/final.tcl)
	$(call run_stage,rbb_rx,final)
# Files that a stage writes beside its database get an empty recipe, so that make reads
# their dates again after the stage: without it the GDS of top-21 was not redone
$(RX_BUILD)/final.def $(RX_BUILD)/final.v: $(RX_BUILD)/final.odb ;

# rbb_rx: GDS with the platform's layer table and cell layouts, cells kept as instances
# The kit ships no layout for fakeram7_256x32, so its cell stays empty and the SRAM is a
# black box in the GDS. The technology file is a copy under build/, with its LEF paths
# counted from the DEF's folder as KLayout reads them.
RX_GDS_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
RX_GDS_CELLS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

rx-gds: $(RX_BUILD)/final.gds

$(RX_BUILD)/final.gds: $(RX_BUILD)/final.def
	@mkdir -p $(RX_BUILD)/gds $(RX_BUILD)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(RX_BUILD)/gds/klayout.lyt --lef-files $(RX_GDS_LEFS) --reference-dir $(RX_BUILD)
	cd $(RX_BUILD) && GDS_ALLOW_EMPTY=fakeram7_256x32 klayout -zz -rd design_name=rbb_rx -rd in_def=final.def \
	  -rd in_files="$(RX_GDS_CELLS)" -rd seal_file="" -rd out_file=final.gds -rd tech_file=gds/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -n 30 logs/gds.log; exit 1; }
	@grep -E 'ERROR|WARNING' $(RX_BUILD)/logs/gds.log || true

# rbb_rx: extracted parasitics, one SPEF a corner
RX_SPEF := $(foreach corner,ss tt ff,$(RX_BUILD)/rbb_rx_$(corner).spef)

rx-spef: $(RX_SPEF)

$(RX_BUILD)/rbb_rx_ss.spef: $(RX_BUILD)/final.odb $(call content,rbb_rx_rbb_rx_ss_spef,$(RBB_ROOT)/flow/rbb_rx/spef.tcl)
	$(call run_stage,rbb_rx,spef)
$(RX_BUILD)/rbb_rx_tt.spef $(RX_BUILD)/rbb_rx_ff.spef: $(RX_BUILD)/rbb_rx_ss.spef ;

# Pictures for the documents: placed and routed layout, congestion map of the global route
rx-image: $(RX_BUILD)/place.odb $(RX_BUILD)/final.odb $(RX_BUILD)/global_route.odb
	cd $(RBB_ROOT) && RBB_LEVEL=rbb_rx QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/image.tcl
	cd $(RBB_ROOT) && RBB_LEVEL=rbb_rx RBB_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/image.tcl
	cd $(RBB_ROOT) && RBB_LEVEL=rbb_rx RBB_STAGE=global_route RBB_MAP=congestion QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/common/image.tcl

rx-check: $(RX_BUILD)/place.odb
	cd $(RBB_ROOT) && RBB_LEVEL=rbb_rx $(OPENROAD) scripts/floorplan_check.tcl

# rbb_rx views for the top, from the final database and its parasitics
# All three corners and the abstract are written to views_final and then replace the
# previous set in one step, so the top never reads a half-written set.
rx-views: $(RX_BUILD)/views/rbb_rx_slow.lib

$(RX_BUILD)/views/rbb_rx_slow.lib: $(RX_BUILD)/final.odb $(RX_SPEF) $(call content,rbb_rx_views_rbb_rx_slow_lib,$(RBB_ROOT)/flow/rbb_rx/views.tcl)
	@mkdir -p $(RX_BUILD)/logs
	rm -rf $(RX_BUILD)/views_final
	for corner in ss tt ff; do \
	  cd $(RBB_ROOT) && RBB_CORNER=$$corner $(OPENROAD) flow/rbb_rx/views.tcl > build/rbb_rx/logs/views_$$corner.log 2>&1 \
	    || { tail -n 30 build/rbb_rx/logs/views_$$corner.log; exit 1; }; \
	done
	rm -rf $(RX_BUILD)/views_previous
	if [ -d $(RX_BUILD)/views ]; then mv $(RX_BUILD)/views $(RX_BUILD)/views_previous; fi
	mv $(RX_BUILD)/views_final $(RX_BUILD)/views
$(RX_BUILD)/views/rbb_rx_typical.lib $(RX_BUILD)/views/rbb_rx_fast.lib $(RX_BUILD)/views/rbb_rx.lef: $(RX_BUILD)/views/rbb_rx_slow.lib ;

# rbb_rx hand-off: GDS, abstract, timing models, netlist, parasitics and constraints
RX_HANDOFF := $(RX_BUILD)/handoff

rx-handoff: $(RX_BUILD)/final.gds $(RX_BUILD)/final.v $(RX_SPEF) $(RX_BUILD)/views/rbb_rx_slow.lib
	rm -rf $(RX_HANDOFF)
	mkdir -p $(RX_HANDOFF)
	cp $(RX_BUILD)/final.gds $(RX_HANDOFF)/rbb_rx.gds
	cp $(RX_BUILD)/final.v $(RX_HANDOFF)/rbb_rx.v
	cp $(RX_BUILD)/views/rbb_rx.lef $(RX_BUILD)/views/rbb_rx_slow.lib $(RX_BUILD)/views/rbb_rx_typical.lib \
	  $(RX_BUILD)/views/rbb_rx_fast.lib $(RX_SPEF) $(RX_HANDOFF)/
	cp $(RBB_ROOT)/constraints/rbb_rx.sdc $(RBB_ROOT)/constraints/rbb_rx_func.sdc $(RBB_ROOT)/constraints/rbb_rx_shift.sdc $(RX_HANDOFF)/

# rbb_top: synthesis with the partition as a hardened block
TOP_BUILD := $(RBB_ROOT)/build/rbb_top
TOP_RTL := rbb_top.sv rbb_top_timebase.sv rbb_top_config.sv rbb_top_engine.sv rbb_top_chain.sv \
  rbb_top_add_pipe.sv rbb_top_boundary.sv rbb_top_chip_feed.sv rbb_top_result.sv \
  rbb_first_path.sv rbb_cordic.sv rbb_window_ram.sv rbb_sync_2ff.sv

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-gds top-spef top-handoff top-image top-check
top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: $(call content,rbb_top_synth_v,$(addprefix $(RBB_ROOT)/rtl/,$(TOP_RTL)) $(RBB_ROOT)/flow/rbb_top/config.mk $(RBB_ROOT)/constraints/rbb_top.sdc $(RX_BUILD)/views/rbb_rx_slow.lib) | $(RX_BUILD)/views/rbb_rx_slow.lib
	@mkdir -p $(TOP_BUILD)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(RBB_ROOT)/flow/rbb_top/config.mk \
	  WORK_HOME=$(TOP_BUILD)/orfs RBB_ROOT=$(RBB_ROOT) TOP_RTL="$(TOP_RTL)" \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $(TOP_BUILD)/orfs/results/asap7/rbb_top/base/1_2_yosys.v \
	  > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/synth.log; exit 1; }
	cp $(TOP_BUILD)/orfs/results/asap7/rbb_top/base/1_2_yosys.v $@

# rbb_top: floorplan and placement, one database per stage
top-floorplan: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(call content,rbb_top_floorplan_odb,$(RBB_ROOT)/constraints/rbb_top.sdc $(RX_BUILD)/views/rbb_rx.lef $(RBB_ROOT)/flow/rbb_top/floorplan.tcl $(RBB_ROOT)/flow/common/setup.tcl) | $(RX_BUILD)/views/rbb_rx.lef
	$(call run_stage,rbb_top,floorplan)
$(TOP_BUILD)/macros.odb: $(TOP_BUILD)/floorplan.odb $(call content,rbb_top_macros_odb,$(RBB_ROOT)/flow/rbb_top/macros.tcl)
	$(call run_stage,rbb_top,macros)
$(TOP_BUILD)/pins.odb: $(TOP_BUILD)/macros.odb $(call content,rbb_top_pins_odb,$(RBB_ROOT)/flow/rbb_top/pins.tcl)
	$(call run_stage,rbb_top,pins)
$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/pins.odb $(call content,rbb_top_scan_odb,$(RBB_ROOT)/flow/rbb_top/scan.tcl $(RBB_ROOT)/flow/common/scan_swap.tcl)
	$(call run_stage,rbb_top,scan)
$(TOP_BUILD)/taps.odb: $(TOP_BUILD)/scan.odb $(call content,rbb_top_taps_odb,$(RBB_ROOT)/flow/rbb_top/taps.tcl)
	$(call run_stage,rbb_top,taps)
$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/taps.odb $(call content,rbb_top_pdn_odb,$(RBB_ROOT)/flow/rbb_top/pdn.tcl)
	$(call run_stage,rbb_top,pdn)
$(TOP_BUILD)/region.odb: $(TOP_BUILD)/pdn.odb $(call content,rbb_top_region_odb,$(RBB_ROOT)/flow/rbb_top/region.tcl)
	$(call run_stage,rbb_top,region)
$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/region.odb $(call content,rbb_top_global_place_odb,$(RBB_ROOT)/flow/rbb_top/global_place.tcl)
	$(call run_stage,rbb_top,global_place)
$(TOP_BUILD)/stitch.odb: $(TOP_BUILD)/global_place.odb $(call content,rbb_top_stitch_odb,$(RBB_ROOT)/flow/rbb_top/stitch.tcl $(RBB_ROOT)/flow/common/scan_stitch.tcl)
	$(call run_stage,rbb_top,stitch)
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/stitch.odb $(call content,rbb_top_place_odb,$(RBB_ROOT)/flow/rbb_top/place.tcl $(RBB_ROOT)/flow/rbb_top/fence.tcl $(RBB_ROOT)/flow/common/fanout.tcl $(RBB_ROOT)/flow/rbb_top/channels.tcl)
	$(call run_stage,rbb_top,place)

# rbb_top: clock trees against the partitions' insertion delay, then repair against them
top-cts: $(TOP_BUILD)/post_cts.odb

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/place.odb $(call content,rbb_top_cts_odb,$(RBB_ROOT)/flow/rbb_top/cts.tcl $(RBB_ROOT)/flow/rbb_top/balance.tcl $(RBB_ROOT)/flow/common/reports.tcl $(RBB_ROOT)/flow/rbb_top/channels.tcl)
	$(call run_stage,rbb_top,cts)
$(TOP_BUILD)/post_cts.odb: $(TOP_BUILD)/cts.odb $(call content,rbb_top_post_cts_odb,$(RBB_ROOT)/flow/rbb_top/post_cts.tcl $(RBB_ROOT)/flow/rbb_top/balance.tcl $(RBB_ROOT)/flow/rbb_top/channels.tcl)
	$(call run_stage,rbb_top,post_cts)

# rbb_top: global and detailed route; the global route stage draws the congestion map
top-route: $(TOP_BUILD)/route.odb

$(TOP_BUILD)/global_route.odb: export QT_QPA_PLATFORM := offscreen
$(TOP_BUILD)/global_route.odb: export RBB_IMAGE := $(TOP_BUILD)/congestion.png
$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/post_cts.odb $(call content,rbb_top_global_route_odb,$(RBB_ROOT)/flow/rbb_top/global_route.tcl $(RBB_ROOT)/flow/rbb_top/balance.tcl $(RBB_ROOT)/flow/rbb_top/channels.tcl)
	$(call run_stage,rbb_top,global_route)
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/global_route.odb $(call content,rbb_top_route_odb,$(RBB_ROOT)/flow/rbb_top/route.tcl)
	$(call run_stage,rbb_top,route)

# rbb_top: setup, slew and hold repair against the routed wires, extracted in a session of their own
.PHONY: top-route-eco
top-route-eco: $(TOP_BUILD)/route_slew.odb

$(TOP_BUILD)/route_eco_in.spef: $(TOP_BUILD)/route.odb $(call content,rbb_top_route_eco_in_spef,$(RBB_ROOT)/flow/rbb_top/route_eco_extract.tcl $(RBB_ROOT)/flow/common/eco.tcl)
	$(call run_stage,rbb_top,route_eco_extract)
$(TOP_BUILD)/route_eco.odb: $(TOP_BUILD)/route_eco_in.spef $(call content,rbb_top_route_eco_odb,$(RBB_ROOT)/flow/rbb_top/route_eco.tcl $(RBB_ROOT)/flow/common/eco.tcl)
	$(call run_stage,rbb_top,route_eco)
$(TOP_BUILD)/route_slew.odb: $(TOP_BUILD)/route_eco.odb $(call content,rbb_top_route_slew_odb,$(RBB_ROOT)/flow/rbb_top/route_slew.tcl $(RBB_ROOT)/flow/common/eco.tcl)
	$(call run_stage,rbb_top,route_slew)

# rbb_top: fill, final database, DEF and netlist
top-final: $(TOP_BUILD)/final.odb

# The routed database that the final stage takes: route_slew, the repairs on the extracted
# wires, or route (TOP_ROUTED=route) for the detailed route alone
TOP_ROUTED ?= route_slew
$(TOP_BUILD)/final.odb: export RBB_ROUTED_STAGE := $(TOP_ROUTED)
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/$(TOP_ROUTED).odb $(call content,rbb_top_final_odb,$(RBB_ROOT)/flow/rbb_top/final.tcl)
	$(call run_stage,rbb_top,final)
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb ;

# rbb_top: GDS with the platform's layer table, the cells and the partition kept as instances
# The partition's own GDS fills its cell. The kit ships no layout for either SRAM, so
# their cells stay empty and the SRAMs are black boxes.
TOP_GDS_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(RX_BUILD)/views/rbb_rx.lef
TOP_GDS_CELLS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(RX_BUILD)/final.gds

top-gds: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(RX_BUILD)/final.gds
	@mkdir -p $(TOP_BUILD)/gds $(TOP_BUILD)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/gds/klayout.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP_BUILD)
	cd $(TOP_BUILD) && GDS_ALLOW_EMPTY="fakeram7_.*" klayout -zz -rd design_name=rbb_top -rd in_def=final.def \
	  -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file="" -rd out_file=final.gds -rd tech_file=gds/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -n 30 logs/gds.log; exit 1; }
	@grep -E 'ERROR|WARNING' $(TOP_BUILD)/logs/gds.log || true

# rbb_top: extracted parasitics, one SPEF a corner
TOP_SPEF := $(foreach corner,ss tt ff,$(TOP_BUILD)/rbb_top_$(corner).spef)

top-spef: $(TOP_SPEF)

$(TOP_BUILD)/rbb_top_ss.spef: $(TOP_BUILD)/final.odb $(call content,rbb_top_rbb_top_ss_spef,$(RBB_ROOT)/flow/rbb_top/spef.tcl)
	$(call run_stage,rbb_top,spef)
$(TOP_BUILD)/rbb_top_tt.spef $(TOP_BUILD)/rbb_top_ff.spef: $(TOP_BUILD)/rbb_top_ss.spef ;

# rbb_top hand-off: GDS, netlist, parasitics and constraints, with the partition's hand-off
TOP_HANDOFF := $(TOP_BUILD)/handoff

top-handoff: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_SPEF) rx-handoff
	rm -rf $(TOP_HANDOFF)
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP_BUILD)/final.gds $(TOP_HANDOFF)/rbb_top.gds
	cp $(TOP_BUILD)/final.v $(TOP_HANDOFF)/rbb_top.v
	cp $(TOP_SPEF) $(TOP_HANDOFF)/
	cp $(RBB_ROOT)/constraints/rbb_top.sdc $(RBB_ROOT)/constraints/rbb_top_func.sdc $(RBB_ROOT)/constraints/rbb_top_shift.sdc $(TOP_HANDOFF)/
	cp -r $(RX_HANDOFF) $(TOP_HANDOFF)/rbb_rx

top-image: $(TOP_BUILD)/place.odb
	cd $(RBB_ROOT) && RBB_LEVEL=rbb_top QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/image.tcl

top-check: $(TOP_BUILD)/place.odb
	cd $(RBB_ROOT) && RBB_LEVEL=rbb_top $(OPENROAD) scripts/floorplan_check.tcl
