# ECO revisions, each a patched copy of the frozen sources

ECO_SATURATION := build/eco_saturation
ECO_SATURATION_PATCHES := eco/saturation/rtl.patch eco/saturation/test.patch

.PHONY: eco-saturation-src eco-saturation-selftest

# Exact patches only: a hunk that needs fuzz means the frozen sources moved under it
eco-saturation-src:
	rm -rf $(ECO_SATURATION)/src
	mkdir -p $(ECO_SATURATION)/src
	cp -r rtl tb model tests $(ECO_SATURATION)/src/
	for patch in $(ECO_SATURATION_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --batch --fuzz=0 -d $(ECO_SATURATION)/src < $$patch || exit 1; \
	done

# The patched model ships both revisions
eco-saturation-selftest: eco-saturation-src
	cd $(ECO_SATURATION)/src && $(PYTHON) -m model.selftest
	cd $(ECO_SATURATION)/src && RBB_REVISION=eco $(PYTHON) -m model.selftest

# ECO revision with both late changes, the saturation patches first
ECO_FIRST_PATH := build/eco_first_path
ECO_FIRST_PATH_PATCHES := $(ECO_SATURATION_PATCHES) eco/first_path/rtl.patch eco/first_path/test.patch

.PHONY: eco-first-path-src eco-first-path-selftest

eco-first-path-src:
	rm -rf $(ECO_FIRST_PATH)/src
	mkdir -p $(ECO_FIRST_PATH)/src
	cp -r rtl tb model tests $(ECO_FIRST_PATH)/src/
	for patch in $(ECO_FIRST_PATH_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --batch --fuzz=0 -d $(ECO_FIRST_PATH)/src < $$patch || exit 1; \
	done

eco-first-path-selftest: eco-first-path-src
	cd $(ECO_FIRST_PATH)/src && $(PYTHON) -m model.selftest
	cd $(ECO_FIRST_PATH)/src && RBB_REVISION=eco $(PYTHON) -m model.selftest

# Saturation change on the signed-off partition: synthesis of the patched RTL for the
# equivalence check, the change itself on the base's final database, GDS and parasitics
ECO_SAT_SRC := $(RBB_ROOT)/build/eco_saturation/src
ECO_SAT_BUILD := $(RBB_ROOT)/build/rbb_rx_saturation

.PHONY: eco-saturation
eco-saturation: $(ECO_SAT_BUILD)/synth.v $(ECO_SAT_BUILD)/final.gds $(ECO_SAT_BUILD)/rbb_rx_ss.spef

$(ECO_SAT_BUILD)/synth.v: $(call content,eco_saturation_synth_v,$(addprefix $(RBB_ROOT)/rtl/,$(RX_RTL)) $(RBB_ROOT)/eco/saturation/rtl.patch $(RBB_ROOT)/flow/rbb_rx/config.mk)
	cd $(RBB_ROOT) && $(MAKE) eco-saturation-src
	@mkdir -p $(ECO_SAT_BUILD)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(RBB_ROOT)/flow/rbb_rx/config.mk \
	  WORK_HOME=$(ECO_SAT_BUILD)/orfs RBB_ROOT=$(RBB_ROOT) RX_RTL="$(RX_RTL)" \
	  VERILOG_FILES="$(addprefix $(ECO_SAT_SRC)/rtl/,$(RX_RTL))" \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $(ECO_SAT_BUILD)/orfs/results/asap7/rbb_rx/base/1_2_yosys.v \
	  > $(ECO_SAT_BUILD)/logs/synth.log 2>&1 || { tail -n 30 $(ECO_SAT_BUILD)/logs/synth.log; exit 1; }
	cp $(ECO_SAT_BUILD)/orfs/results/asap7/rbb_rx/base/1_2_yosys.v $@

$(ECO_SAT_BUILD)/routed.odb: $(RX_BUILD)/final.odb $(call content,eco_saturation_routed_odb,$(RBB_ROOT)/flow/rbb_rx/eco_saturation.tcl $(RBB_ROOT)/flow/common/eco.tcl)
	@mkdir -p $(ECO_SAT_BUILD)/logs
	cd $(RBB_ROOT) && $(OPENROAD) flow/rbb_rx/eco_saturation.tcl > $(ECO_SAT_BUILD)/logs/eco_saturation.log 2>&1 \
	  || { tail -n 30 $(ECO_SAT_BUILD)/logs/eco_saturation.log; exit 1; }
	@grep -E '^eco' $(ECO_SAT_BUILD)/logs/eco_saturation.log || true

# Threshold swaps on the routed change's extracted wires, extracted in a session of its own
$(ECO_SAT_BUILD)/routed.spef: $(ECO_SAT_BUILD)/routed.odb $(call content,eco_saturation_routed_spef,$(RBB_ROOT)/flow/rbb_rx/eco_extract.tcl)
	cd $(RBB_ROOT) && RBB_ECO=saturation RBB_ECO_STAGE=routed $(OPENROAD) flow/rbb_rx/eco_extract.tcl \
	  > $(ECO_SAT_BUILD)/logs/extract_routed.log 2>&1 || { tail -n 30 $(ECO_SAT_BUILD)/logs/extract_routed.log; exit 1; }
	@grep -E '^timing' $(ECO_SAT_BUILD)/logs/extract_routed.log || true
$(ECO_SAT_BUILD)/final.odb: $(ECO_SAT_BUILD)/routed.spef $(call content,eco_saturation_final_odb,$(RBB_ROOT)/flow/rbb_rx/eco_saturation_swap.tcl $(RBB_ROOT)/flow/common/eco.tcl)
	cd $(RBB_ROOT) && $(OPENROAD) flow/rbb_rx/eco_saturation_swap.tcl > $(ECO_SAT_BUILD)/logs/eco_saturation_swap.log 2>&1 \
	  || { tail -n 30 $(ECO_SAT_BUILD)/logs/eco_saturation_swap.log; exit 1; }
	@grep -E '^(eco|timing)' $(ECO_SAT_BUILD)/logs/eco_saturation_swap.log || true
$(ECO_SAT_BUILD)/final.def $(ECO_SAT_BUILD)/final.v: $(ECO_SAT_BUILD)/final.odb ;

$(ECO_SAT_BUILD)/final.gds: $(ECO_SAT_BUILD)/final.def
	@mkdir -p $(ECO_SAT_BUILD)/gds $(ECO_SAT_BUILD)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(ECO_SAT_BUILD)/gds/klayout.lyt --lef-files $(RX_GDS_LEFS) --reference-dir $(ECO_SAT_BUILD)
	cd $(ECO_SAT_BUILD) && GDS_ALLOW_EMPTY=fakeram7_256x32 klayout -zz -rd design_name=rbb_rx -rd in_def=final.def \
	  -rd in_files="$(RX_GDS_CELLS)" -rd seal_file="" -rd out_file=final.gds -rd tech_file=gds/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -n 30 logs/gds.log; exit 1; }

$(ECO_SAT_BUILD)/rbb_rx_ss.spef: $(ECO_SAT_BUILD)/final.odb $(call content,eco_saturation_spef,$(RBB_ROOT)/flow/rbb_rx/eco_extract.tcl)
	cd $(RBB_ROOT) && RBB_ECO=saturation $(OPENROAD) flow/rbb_rx/eco_extract.tcl > $(ECO_SAT_BUILD)/logs/extract.log 2>&1 \
	  || { tail -n 30 $(ECO_SAT_BUILD)/logs/extract.log; exit 1; }
	@grep -E '^timing' $(ECO_SAT_BUILD)/logs/extract.log || true
$(ECO_SAT_BUILD)/rbb_rx_tt.spef $(ECO_SAT_BUILD)/rbb_rx_ff.spef: $(ECO_SAT_BUILD)/rbb_rx_ss.spef ;
