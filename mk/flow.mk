# PHYSICAL FLOW

FLOW := build/flow
ORFS_RESULTS := $(CURDIR)/$(FLOW)/orfs/results/asap7/jambolan_mcc/base
OPENROAD := openroad -exit -no_init -threads 8
FLOW_RTL := $(shell grep -v '^\s*\(\#\|//\|$$\)' rtl.f 2>/dev/null)

# The platform sets its own DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no
# scan twin, and ICG and SDF cells enter only by RTL and the scan swap.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# SYNTHESIS
$(FLOW)/1_synth.v: rtl.f $(FLOW_RTL) flow/config.mk constraints/func.sdc
	mkdir -p $(FLOW)/logs
	set -o pipefail; $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW)/orfs \
	  LANES=$(LANES) NUM_CORES=8 DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(FLOW)/logs/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_RESULTS)/../../../../reports/asap7/jambolan_mcc/base/synth_stat.txt $(FLOW)/1_synth_stat.txt

# OPENROAD STAGES
# Each stage reads the database of the one before it and writes its own, so make restarts from the
# first stage whose script, settings or input changed.
STAGE_INPUTS := flow/settings.tcl constraints/func.sdc

define stage
$(FLOW)/$(1).odb: $(2) flow/$(3).tcl $(STAGE_INPUTS)
	mkdir -p $(FLOW)/logs
	set -o pipefail; $(OPENROAD) flow/$(3).tcl 2>&1 | tee $(FLOW)/logs/$(1).log
endef

$(eval $(call stage,2_1_floorplan,$(FLOW)/1_synth.v,floorplan))
$(eval $(call stage,2_2_scan,$(FLOW)/2_1_floorplan.odb,scan_swap))
$(eval $(call stage,2_3_macros,$(FLOW)/2_2_scan.odb,macros))
$(eval $(call stage,2_4_pins,$(FLOW)/2_3_macros.odb,pins))
$(eval $(call stage,2_5_taps,$(FLOW)/2_4_pins.odb,taps))
$(eval $(call stage,2_6_grid,$(FLOW)/2_5_taps.odb,grid))
$(eval $(call stage,3_1_global,$(FLOW)/2_6_grid.odb,place_global))
$(eval $(call stage,3_2_stitch,$(FLOW)/3_1_global.odb,scan_stitch))
$(eval $(call stage,3_3_place,$(FLOW)/3_2_stitch.odb,place_detail))
$(eval $(call stage,4_cts,$(FLOW)/3_3_place.odb flow/scan_reorder.tcl,cts))
$(eval $(call stage,5_1_global_route,$(FLOW)/4_cts.odb,global_route))
$(eval $(call stage,5_2_route,$(FLOW)/5_1_global_route.odb,detail_route))
$(eval $(call stage,6_final,$(FLOW)/5_2_route.odb,finish))

# ECO ROUNDS
# Each round is a session of its own, since extraction drops the router's patches from the database.
# There are two rounds, as eco_rounds in flow/settings.tcl says, and then the hold pass, which repairs
# only hold and writes the database that is handed off. The electrical pass then repairs any net that
# the last reroutes took past its slew or load limit, with hold after it, and writes that database
# again. A failed pass removes the database, so that make does not take the hold pass's for the final.
$(FLOW)/7_eco_1.odb: $(FLOW)/6_final.odb flow/eco.tcl flow/eco_clock.tcl $(STAGE_INPUTS)
	mkdir -p $(FLOW)/logs
	set -o pipefail; ECO_ROUND=1 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW)/logs/7_eco_1.log

$(FLOW)/7_eco_2.odb: $(FLOW)/7_eco_1.odb flow/eco.tcl flow/eco_clock.tcl $(STAGE_INPUTS)
	mkdir -p $(FLOW)/logs
	set -o pipefail; ECO_ROUND=2 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW)/logs/7_eco_2.log

$(FLOW)/7_eco.odb: $(FLOW)/7_eco_2.odb flow/eco.tcl flow/eco_electrical.tcl $(STAGE_INPUTS)
	mkdir -p $(FLOW)/logs
	set -o pipefail; ECO_ROUND=hold $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW)/logs/7_eco.log || { rm -f $@; exit 1; }
	set -o pipefail; $(OPENROAD) flow/eco_electrical.tcl 2>&1 | tee $(FLOW)/logs/7_electrical.log || { rm -f $@; exit 1; }

# GDS
# The KLayout technology finds its LEFs relative to the DEF, so it is written next to it.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram_256x64.lef
KIT_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW)/klayout.lyt: mk/flow.mk
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(KIT_LEFS) --reference-dir $(FLOW)

# The banks have no layout in the kit, so their cells stay empty in the GDS. KLayout reads a path
# whose last point carries its own extension as one polyline and drops the default extension that
# OpenROAD gives the point before it (run 8: 8 slivers of 6 nm on M2 missing from the GDS), so those
# points are written as segments of their own first.
$(FLOW)/7_eco.gds: $(FLOW)/7_eco.odb $(FLOW)/klayout.lyt tools/def_stream_paths.py
	python3 tools/def_stream_paths.py $(FLOW)/7_eco.def $(FLOW)/7_eco_stream.def
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=jambolan_mcc \
	  -rd in_def=$(FLOW)/7_eco_stream.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FLOW)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW)/logs/6_gds.log

# HAND-OFF VIEWS
# Two OpenROAD sessions a corner for the timing models: write_timing_model, then the output tables from
# the block's late paths and, in the early model, its early ones. One session a mode for the SDC. The slow
# model session also writes the abstract and both netlists. The kit has one set of extraction rules, so
# one SPEF serves both corners.
VIEWS := $(FLOW)/views
VIEW_OPENROAD := FLOW_BUILD=$(FLOW) openroad -exit -no_init -threads 4
VIEW_INPUTS := $(FLOW)/7_eco.odb $(FLOW)/7_eco.spef flow/views.tcl flow/view_outputs.tcl flow/settings.tcl constraints/func.sdc
VIEW_FILES := $(addprefix $(VIEWS)/jambolan_mcc,.gds .lef .v _physical.v .spef _slow.lib _slow_early.lib _fast.lib _fast_early.lib \
  _func.sdc _shift.sdc)

# The finish stage writes the SPEF beside its database.
$(FLOW)/7_eco.spef: $(FLOW)/7_eco.odb ;

$(VIEWS)/jambolan_mcc_slow.lib $(VIEWS)/jambolan_mcc_slow_early.lib $(VIEWS)/jambolan_mcc.lef $(VIEWS)/jambolan_mcc.v \
  $(VIEWS)/jambolan_mcc_physical.v &: $(VIEW_INPUTS)
	mkdir -p $(VIEWS) $(FLOW)/logs
	set -o pipefail; VIEW=slow $(VIEW_OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW)/logs/views_slow.log
	set -o pipefail; VIEW=slow_outputs $(VIEW_OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW)/logs/views_slow_outputs.log

$(VIEWS)/jambolan_mcc_fast.lib $(VIEWS)/jambolan_mcc_fast_early.lib &: $(VIEW_INPUTS)
	mkdir -p $(VIEWS) $(FLOW)/logs
	set -o pipefail; VIEW=fast $(VIEW_OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW)/logs/views_fast.log
	set -o pipefail; VIEW=fast_outputs $(VIEW_OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW)/logs/views_fast_outputs.log

$(VIEWS)/jambolan_mcc_%.sdc: $(FLOW)/7_eco.odb constraints/%.sdc flow/views.tcl flow/settings.tcl
	mkdir -p $(VIEWS) $(FLOW)/logs
	set -o pipefail; VIEW=$* $(VIEW_OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW)/logs/views_$*.log

# The banks have no layout in the kit, so they stay empty cells in the GDS.
$(VIEWS)/jambolan_mcc.gds: $(FLOW)/7_eco.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/jambolan_mcc.spef: $(FLOW)/7_eco.spef
	mkdir -p $(VIEWS)
	cp $< $@

views: $(VIEW_FILES)
	@echo "views in $(VIEWS); the eight fakeram_256x64 banks are empty cells in jambolan_mcc.gds, since the kit has no layout for them"

# READ-BACK
# The abstract against the block's outline and pins, and each model around one instance against the
# block's own timing at its corner. Each bad case must fail with its own message first.
check-views: views
	mkdir -p $(FLOW)/checks/views
	! VIEWS_CORNER=slow VIEWS_WORK=$(FLOW)/checks/views/pin_removed VIEWS_CASE=tests/cases/views_pin_removed.tcl \
	  $(VIEW_OPENROAD) tools/check_views.tcl > $(FLOW)/checks/views/pin_removed.log 2>&1
	grep -q "FAIL  abstract pin pld_data\[17\] is missing" $(FLOW)/checks/views/pin_removed.log
	! VIEWS_CORNER=slow VIEWS_WORK=$(FLOW)/checks/views/arc_scaled VIEWS_CASE=tests/cases/views_arc_scaled.tcl \
	  $(VIEW_OPENROAD) tools/check_views.tcl > $(FLOW)/checks/views/arc_scaled.log 2>&1
	grep -q "FAIL  slow setup at rec_data\[0\]" $(FLOW)/checks/views/arc_scaled.log
	! VIEWS_CORNER=slow VIEWS_WORK=$(FLOW)/checks/views/early_late VIEWS_CASE=tests/cases/views_early_late.tcl \
	  $(VIEW_OPENROAD) tools/check_views.tcl > $(FLOW)/checks/views/early_late.log 2>&1
	grep -q "FAIL  slow early at rec_ready:" $(FLOW)/checks/views/early_late.log
	@echo "views_pin_removed, views_arc_scaled, views_early_late: rejected"
	@status=0; \
	for corner in slow fast; do \
	  VIEWS_CORNER=$$corner $(VIEW_OPENROAD) tools/check_views.tcl 2>&1 | tee $(FLOW)/checks/views/$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	exit $$status

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_6_grid.odb
place: $(FLOW)/3_3_place.odb
cts: $(FLOW)/4_cts.odb
global-route: $(FLOW)/5_1_global_route.odb
route: $(FLOW)/5_2_route.odb
finish: $(FLOW)/6_final.odb
eco: $(FLOW)/7_eco.gds

# CHECKS
# Each check passes on the placed database and must fail on its bad case from tests/cases.
PLACED := $(FLOW)/3_3_place.odb
STAGE_CASES := stage_unmatched_name stage_unclocked_flop stage_loose_supply stage_overlapping_bank

check-floorplan: $(PLACED)
	mkdir -p $(FLOW)/checks
	FLOORPLAN_DB=$(PLACED) $(OPENROAD) tools/check_floorplan.tcl
	! FLOORPLAN_DB=$(PLACED) FLOORPLAN_CASE=tests/cases/floorplan_turned_bank.tcl \
	  $(OPENROAD) tools/check_floorplan.tcl > $(FLOW)/checks/floorplan_turned_bank.log 2>&1
	grep -q "FAIL  bank 2 orientation R0" $(FLOW)/checks/floorplan_turned_bank.log
	! FLOORPLAN_DB=$(PLACED) FLOORPLAN_CASE=tests/cases/floorplan_lane_outside.tcl \
	  $(OPENROAD) tools/check_floorplan.tcl > $(FLOW)/checks/floorplan_lane_outside.log 2>&1
	grep -q 'FAIL  lanes..1...u_lane in its slice.*(1 cells outside)' $(FLOW)/checks/floorplan_lane_outside.log

check-stage: $(PLACED)
	mkdir -p $(FLOW)/checks
	STAGE_DB=$(PLACED) $(OPENROAD) tools/check_stage.tcl
	for case in $(STAGE_CASES); do \
	  ! STAGE_DB=$(PLACED) STAGE_CASE=tests/cases/$$case.tcl \
	    $(OPENROAD) tools/check_stage.tcl > $(FLOW)/checks/$$case.log 2>&1 || exit 1; \
	  grep -q "^Error: " $(FLOW)/checks/$$case.log || exit 1; \
	  echo "$$case: rejected"; \
	done

early: $(PLACED)
	signoff run signoff/jambolan_mcc.toml --early $(PLACED)

picture: $(PLACED)
	PICTURE_DB=$(PLACED) PICTURE_BOXES=$(FLOW)/3_3_place.boxes $(OPENROAD) tools/layout_picture.tcl
	$(PYTHON_EXE) tools/layout_picture.py $(FLOW)/3_3_place.boxes $(FLOW)/3_3_place.png

flow-ci: check-floorplan check-stage early

clean-flow:
	rm -rf $(FLOW)

.PHONY: synth floorplan place cts global-route route finish eco views check-views check-floorplan check-stage early picture flow-ci clean-flow
