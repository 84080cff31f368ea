# Engine floorplan, grid, placement and grid analysis

ENGINE ?= $(BUILD)/dice_engine
GATHER ?= $(BUILD)/dice_gather
ENGINE_VIEWS = $(GATHER)/views
# The engine is placed and routed, and its tree built and balanced, with the
# views of the routed partition before its ECO stage, which sizes cells and
# adds hold buffers but leaves the partition's tree and the layers that it
# occupies as they are. From extraction on, the engine reads the final views,
# and partition_master.tcl checks that its partition master equals the final
# abstract. (An abstract of the placed partition blocks the same layers but
# over a smaller box, so a master placed with it cannot be brought to the
# routed one.)
ENGINE_CTS_VIEWS = $(GATHER)/views-route
ENGINE_SDC = flow/sdc/dice_engine_func.sdc
GATHER_SDC = flow/sdc/dice_gather_func.sdc
ENGINE_STAGE_ENV = $(ENGINE_ENV) PORT_BUFFER_SKIP="core_clk tck" VIEWS=$(ENGINE_CTS_VIEWS) SDC_FUNC=$(ENGINE_SDC) SCAN_CHAINS=6 PLACE_DENSITY=$(ENGINE_PLACE_DENSITY)
ENGINE_OPEN_EARLY = flow/dice_engine/open.tcl flow/dice_engine/pins.tcl $(ENGINE_SDC) \
	$(ENGINE_CTS_VIEWS)/dice_gather.lef $(ENGINE_CTS_VIEWS)/dice_gather_SS.lib
ENGINE_OPEN_CTS = flow/dice_engine/open.tcl flow/dice_engine/partition_master.tcl $(ENGINE_SDC) \
	$(foreach corner,SS FF,$(ENGINE_CTS_VIEWS)/dice_gather_$(corner).lib) $(ENGINE_CTS_VIEWS)/dice_gather.lef
ENGINE_OPEN = flow/dice_engine/open.tcl flow/dice_engine/partition_master.tcl $(ENGINE_SDC) \
	$(ENGINE_VIEWS)/dice_gather.lef $(ENGINE_VIEWS)/dice_gather_SS.lib
VIEW_CORNERS = SS TT FF
IR_DIR = $(BUILD)/engine-flow/ir

.PHONY: gather-views engine-floorplan engine-place gather-ir engine-ir

# The engine holds the slew at every partition input to GATHER_PIN_SLEW_PS,
# the slew at which the slow and typical views are characterized; the fast
# view takes a sharp 10 ps, which is the safe side for hold.
GATHER_PIN_SLEW_PS = 80
view_slew = $(if $(filter FF,$(1)),10,$(GATHER_PIN_SLEW_PS))
VIEW_SLEW_ENV = VIEW_INPUT_SLEW_PS=$(call view_slew,$*) VIEW_MAX_SLEW_PS=$(GATHER_PIN_SLEW_PS) VIEW_DERATE_MARGIN=1

# Views of the routed partition, one session a corner. The slow corner's
# session writes the LEF too; the LEF takes the Liberty's time, so that
# stages made after the views do not count as older than it.
gather-views: $(ENGINE_VIEWS)/dice_gather.lef $(foreach corner,$(VIEW_CORNERS),$(ENGINE_VIEWS)/dice_gather_$(corner).lib)

$(ENGINE_VIEWS)/dice_gather_%.lib: $(GATHER)/6_final.odb flow/dice_engine/gather_views.tcl $(GATHER_SDC)
	@mkdir -p $(GATHER)/logs
	@echo "views: dice_gather $*"
	GATHER_DB=$< SPEF=$(GATHER)/6_final.spef VIEWS=$(ENGINE_VIEWS) CORNER=$* SDC=$(GATHER_SDC) CLOCK_PORTS=core_clk VIEW_FREE_PORTS="test_mode scan_en scan_in[*]" $(VIEW_SLEW_ENV) \
		$(OPENROAD) flow/dice_engine/gather_views.tcl 2>&1 | tee $(GATHER)/logs/views_$*.log

$(ENGINE_VIEWS)/dice_gather.lef: $(ENGINE_VIEWS)/dice_gather_SS.lib
	@test -s $@ && touch -r $< $@

$(ENGINE_CTS_VIEWS)/dice_gather_%.lib: $(GATHER)/6_3_route.odb $(GATHER)/6_3_route.spef flow/dice_engine/gather_views.tcl $(GATHER_SDC)
	@mkdir -p $(GATHER)/logs
	@echo "routed views: dice_gather $*"
	GATHER_DB=$< SPEF=$(GATHER)/6_3_route.spef VIEWS=$(ENGINE_CTS_VIEWS) CORNER=$* SDC=$(GATHER_SDC) CLOCK_PORTS=core_clk VIEW_FREE_PORTS="test_mode scan_en scan_in[*]" $(VIEW_SLEW_ENV) \
		$(OPENROAD) flow/dice_engine/gather_views.tcl 2>&1 | tee $(GATHER)/logs/views_route_$*.log

$(ENGINE_CTS_VIEWS)/dice_gather.lef: $(ENGINE_CTS_VIEWS)/dice_gather_SS.lib
	@test -s $@ && touch -r $< $@

# Floorplan, scan swap and power grid
engine-floorplan: $(ENGINE)/2_floorplan.odb

$(ENGINE)/2_floorplan.odb: $(ENGINE)/1_synth.v flow/dice_engine/floorplan.tcl $(ENGINE_OPEN_EARLY)
	@mkdir -p $(ENGINE)/logs
	@echo "floorplan: dice_engine"
	$(ENGINE_STAGE_ENV) $(OPENROAD) flow/dice_engine/floorplan.tcl 2>&1 | tee $(ENGINE)/logs/2_floorplan.log

$(ENGINE)/3_scan.odb: $(ENGINE)/2_floorplan.odb flow/scripts/scan.tcl
	@echo "scan: dice_engine"
	$(ENGINE_STAGE_ENV) STAGE_IN=2_floorplan STAGE_OUT=3_scan $(OPENROAD) flow/scripts/scan.tcl 2>&1 | tee $(ENGINE)/logs/3_scan.log

$(ENGINE)/4_pdn.odb: $(ENGINE)/3_scan.odb flow/dice_engine/pdn.tcl $(ENGINE_OPEN_EARLY)
	@echo "pdn: dice_engine"
	$(ENGINE_STAGE_ENV) STAGE_IN=3_scan STAGE_OUT=4_pdn $(OPENROAD) flow/dice_engine/pdn.tcl 2>&1 | tee $(ENGINE)/logs/4_pdn.log

# Placement and its picture
engine-place: $(ENGINE)/5_place.odb $(ENGINE)/reports/place.png

$(ENGINE)/5_1_global.odb: $(ENGINE)/4_pdn.odb flow/dice_engine/place_global.tcl flow/scripts/stitch.tcl flow/scripts/port_buffers.tcl $(ENGINE_OPEN_EARLY)
	@echo "global placement: dice_engine"
	$(ENGINE_STAGE_ENV) STAGE_IN=4_pdn $(OPENROAD) flow/dice_engine/place_global.tcl 2>&1 | tee $(ENGINE)/logs/5_1_global.log

$(ENGINE)/5_place.odb: $(ENGINE)/5_1_global.odb flow/dice_engine/place.tcl $(ENGINE_OPEN_EARLY)
	@echo "repair and detailed placement: dice_engine"
	$(ENGINE_STAGE_ENV) STAGE_IN=5_1_global $(OPENROAD) flow/dice_engine/place.tcl 2>&1 | tee $(ENGINE)/logs/5_place.log

$(ENGINE)/reports/place.png: $(ENGINE)/5_place.odb flow/dice_engine/image.tcl
	@echo "image: dice_engine placement"
	DB=$< IMAGE=$@ $(OPENROAD) -gui flow/dice_engine/image.tcl 2>&1 | tee $(ENGINE)/logs/place_image.log
	@test -s $@

# Grid-only static drop of each placed level at the virus power
gather-ir: $(IR_DIR)/dice_gather/ir.txt
engine-ir: $(IR_DIR)/dice_engine/ir.txt

$(IR_DIR)/dice_gather/ir.txt: $(GATHER)/5_place.odb flow/ir/ir.tcl $(GATHER_SDC)
	@mkdir -p $(@D)
	@echo "ir: dice_gather"
	LEVEL=dice_gather DB=$< IR=$(@D) SDC=$(GATHER_SDC) SHARE_PCT=0.6 \
		$(OPENROAD) -gui flow/ir/ir.tcl 2>&1 | tee $(@D)/ir.log
	@test -s $@

$(IR_DIR)/dice_engine/ir.txt: $(ENGINE)/5_place.odb $(IR_DIR)/dice_gather/ir.txt flow/ir/ir.tcl $(ENGINE_OPEN_EARLY)
	@mkdir -p $(@D)
	@echo "ir: dice_engine"
	LEVEL=dice_engine DB=$< IR=$(@D) SDC=$(ENGINE_SDC) SHARE_PCT=1.8 VIEWS=$(ENGINE_CTS_VIEWS) \
		PARTITION_IR=$(IR_DIR)/dice_gather/ir.txt \
		$(OPENROAD) -gui flow/ir/ir.tcl 2>&1 | tee $(@D)/ir.log
	@test -s $@

# Clock tree, routing and final database. The engine's tree balances its
# branches to the 99th percentile of its flops, and each partition's clock
# pin so that the middle of the view's clock tree paths meets the middle of
# the engine's flops (eclock-2: about 122 ps through the hierarchy at
# placement parasitics down to about 70 ps, with 1,824 more delay buffers).
ENGINE_BALANCE_QUANTILE = 0.99
ENGINE_BACK_ENV = $(ENGINE_STAGE_ENV) VIEWS=$(ENGINE_VIEWS) PARTITION_MASTER_SYNC=1 CORNERS="SS FF" OPEN_TCL=flow/dice_engine/open.tcl \
	CTS_MACRO_TCL=flow/dice_engine/macro_clocks.tcl SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 \
	SDC_SHIFT=flow/sdc/dice_engine_shift.sdc CTS_REGISTER_ROOT=core_clk_regs CTS_PARTITION_VIEW=$(ENGINE_VIEWS)/dice_gather_SS.lib SCAN_RESTITCH=1 \
	PRE_GRT_TCL=flow/dice_engine/partition_blockage.tcl GRT_ALLOW_CONGESTION=15 \
	CTS_BALANCE_QUANTILE=$(ENGINE_BALANCE_QUANTILE) CTS_PARTITION_INSERTION=middle \
	GRT_NDR_NETS="core_clk core_clk_regs clknet_*_core_clk* partition_clock_? tck tck_regs clknet_*_tck*"
ENGINE_CELL_GDS = $(foreach vt,$(REPAIR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: engine-cts engine-grt engine-route engine-final
engine-cts: $(ENGINE)/6_1_cts.odb
engine-grt: $(ENGINE)/6_2_grt.odb
engine-route: $(ENGINE)/6_3_route.odb
engine-final: $(ENGINE)/6_final.gds

$(ENGINE)/6_1_cts.odb: $(ENGINE)/5_place.odb flow/scripts/cts.tcl flow/scripts/balance.tcl flow/scripts/restitch.tcl flow/scripts/shift.tcl flow/sdc/dice_engine_shift.sdc flow/dice_engine/macro_clocks.tcl $(ENGINE_OPEN_CTS)
	@echo "cts: dice_engine"
	$(ENGINE_BACK_ENV) VIEWS=$(ENGINE_CTS_VIEWS) CTS_PARTITION_VIEW=$(ENGINE_CTS_VIEWS)/dice_gather_SS.lib STAGE_IN=5_place $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(ENGINE)/logs/6_1_cts.log

$(ENGINE)/6_2_grt.odb: $(ENGINE)/6_1_cts.odb flow/scripts/grt.tcl flow/scripts/grt_route.tcl flow/scripts/grt_close.tcl flow/scripts/shift.tcl flow/dice_engine/partition_blockage.tcl $(ENGINE_OPEN_CTS)
	@echo "global route: dice_engine"
	$(ENGINE_BACK_ENV) VIEWS=$(ENGINE_CTS_VIEWS) STAGE_IN=6_1_cts $(OPENROAD) flow/scripts/grt.tcl 2>&1 | tee $(ENGINE)/logs/6_2_grt.log

# Timing rounds on the global route, since the repaired buffers' routes
# detour past the partitions (b2: +0.1 ps after repair, -134.1 ps once
# routed)
ENGINE_GRT_REPAIR_ROUNDS = 3
$(ENGINE)/6_2_grt_repair.odb: $(ENGINE)/6_2_grt.odb flow/scripts/grt_repair.tcl flow/scripts/grt_route.tcl flow/scripts/grt_close.tcl flow/dice_engine/partition_blockage.tcl $(ENGINE_OPEN_CTS)
	@echo "global route timing rounds: dice_engine"
	$(ENGINE_BACK_ENV) VIEWS=$(ENGINE_CTS_VIEWS) GRT_REPAIR_ROUNDS=$(ENGINE_GRT_REPAIR_ROUNDS) STAGE_IN=6_2_grt STAGE_OUT=6_2_grt_repair \
	  $(OPENROAD) flow/scripts/grt_repair.tcl 2>&1 | tee $(ENGINE)/logs/6_2_grt_repair.log

# Electrical repair on the repaired global route (flow/scripts/grt_electrical.tcl):
# tie nets split by place, then repair_design with a 25% slew margin, since
# the global route estimate read partition 0's table crossings 23% under the
# extracted route, in a view where test_mode and scan_en are live, the
# timing rounds without buffer removal, and repair_design once more.
# signoff-20 read 35 pins over their slew limit on the routed design, and
# two electrical ECOs on it failed to route (eeco-1, eslew-1). With the
# margin alone two table inputs of partition 0 stayed over the view's 80 ps,
# 101 and 103 um from their drivers (eelec-1), so every partition input
# more than 60 um from its driver gets a buffer 3 um outside the partition.
# The stage keeps the global routes of 6_2_grt_repair and routes only the
# nets that it changes (GRT_KEEP_ROUTES): a full global route here detoured
# the accumulator's gated clock net and set the clock skew at 104.5 ps
# (own-12).
ENGINE_TIE_MAX_FANOUT = 16
ENGINE_ELECTRICAL_SLEW_MARGIN = 25
ENGINE_PARTITION_PIN_ENV = GRT_PARTITION_PIN_SPAN_UM=60 GRT_PARTITION_PIN_OFFSET_UM=3 GRT_PARTITION_PIN_BUFFER=BUFx4f_ASAP7_75t_L
$(ENGINE)/6_2_electrical.odb: $(ENGINE)/6_2_grt_repair.odb flow/scripts/grt_electrical.tcl flow/scripts/tie_split.tcl flow/scripts/grt_route.tcl flow/scripts/grt_close.tcl flow/scripts/shift.tcl flow/dice_engine/partition_blockage.tcl $(ENGINE_OPEN_CTS)
	@echo "electrical repair on the global route: dice_engine"
	$(ENGINE_BACK_ENV) VIEWS=$(ENGINE_CTS_VIEWS) TIE_MAX_FANOUT=$(ENGINE_TIE_MAX_FANOUT) GRT_ELECTRICAL_SLEW_MARGIN=$(ENGINE_ELECTRICAL_SLEW_MARGIN) $(ENGINE_PARTITION_PIN_ENV) \
	  GRT_ELECTRICAL_ROUNDS=2 GRT_KEEP_ROUTES=1 STAGE_IN=6_2_grt_repair STAGE_OUT=6_2_electrical $(OPENROAD) flow/scripts/grt_electrical.tcl 2>&1 | tee $(ENGINE)/logs/6_2_electrical.log

# The engine's last router violations sit in stubborn tiles that the later
# iterations (2 to 4 minutes each) do not clear: from the fifth to the
# twentieth they fell from 54 to 43 (eroute-1). The ECO stage routes again
# around them.
ENGINE_DRT_END_ITERATION ?= 12
$(ENGINE)/6_3_route.odb: $(ENGINE)/6_2_electrical.odb flow/scripts/drt.tcl
	@echo "detailed route: dice_engine"
	$(ENGINE_BACK_ENV) VIEWS=$(ENGINE_CTS_VIEWS) DRT_END_ITERATION=$(ENGINE_DRT_END_ITERATION) STAGE_IN=6_2_electrical $(OPENROAD) flow/scripts/drt.tcl 2>&1 | tee $(ENGINE)/logs/6_3_route.log

$(ENGINE)/6_3_route.spef: $(ENGINE)/6_3_route.odb flow/scripts/extract.tcl flow/scripts/names.tcl $(ENGINE_OPEN)
	@echo "extract: dice_engine"
	$(ENGINE_BACK_ENV) STAGE_IN=6_3_route $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(ENGINE)/logs/6_3_extract.log

# Clock branches balanced by threshold voltage in place, on the detailed
# route (flow/scripts/eco_clock_vt.tcl): the latest sinks sit behind clock
# gates whose branches carry the gate's delay buffer and two leaf delay
# buffers (u_remap.accumulator[48:59] at 766 ps at SS, 87 ps after the
# median), and the first are two hash code SRAMs (633 and 640 ps). Clock
# cells whose every sink comes more than 50 ps after the median take the
# fast flavour, and drivers whose every sink comes more than 35 ps before it
# the slow one. Then each partition's clock pin comes close to the
# earliest partition pin, its own delay chain taking the fast flavour cell
# by cell from the pin up: in flat timing partition 0's pin came 23.5 ps
# after partition 3's, and its latest sink set the skew through the
# hierarchy at 116.4 ps against 100 ps (own-7). Within 5 ps, partition 1's
# pin moved two cells and a crossing out of it missed hold at FF by 0.4 ps
# in flat timing (eskew-1), so 6 ps held until b7. With the electrical stage keeping the routes
# (b7), the engine's own sinks spread 77.6 ps, but partition 2's latest sink,
# 5.8 ps behind partition 3's pin, set the skew through the hierarchy at
# 101.7 ps against the engine's first sink (own-13), so the pins come to
# within 2 ps; the crossings out of the partitions keep 11.7 ps of hold at FF
# in flat timing. No wire changes, so the stage keeps the route's SPEF.
$(ENGINE)/6_4_clock.odb: $(ENGINE)/6_3_route.odb $(ENGINE)/6_3_route.spef flow/scripts/eco_inplace.tcl flow/scripts/eco_clock_vt.tcl $(ENGINE_OPEN)
	@echo "clock threshold voltages: dice_engine"
	$(ENGINE_BACK_ENV) CORNERS=SS ECO_CLOCK_VT_CLOCK=core_clk ECO_CLOCK_VT_LATE_PS=50 ECO_CLOCK_VT_EARLY_PS=35 ECO_CLOCK_VT_PARTITION_PS=2 \
	  SPEF_IN=6_3_route STAGE_IN=6_3_route STAGE_OUT=6_4_clock $(OPENROAD) flow/scripts/eco_inplace.tcl 2>&1 | tee $(ENGINE)/logs/6_4_clock.log
$(ENGINE)/6_4_clock.spef: $(ENGINE)/6_4_clock.odb $(ENGINE)/6_3_route.spef
	cp $(ENGINE)/6_3_route.spef $@

# Threshold-voltage ECO on a routed stage, as in the partition
# (flow/scripts/eco_vt.tcl): no net is routed again. Partition 0's earlier
# clock pin leaves a table crossing into it from a late engine leaf at
# -6.6 ps after the gates' rounds, all 14 of its buffers at the fast
# flavour, so the setup step then gives the launching flip-flops of such
# paths the faster flavour (eskew-1). It also gives the input ports' paths in
# shift a 20 ps margin, which covers the 13.1 ps by which flat timing reads
# them worse (own-7).
ENGINE_VT_IN ?= 6_4_clock
ENGINE_VT_SETUP_MARGIN_PS = 3
# The engine's hold step keeps 5 ps where the partition's keeps 2, since
# flat timing read hold at FF up to 2.3 ps under the engine's own session
# (own-9, own-11). It does not reach the crossing from partition 1's
# resp_code[124] into the egress, which the view reads at +19.3 ps and flat
# timing at -0.2 ps (ehold-1).
ENGINE_VT_HOLD_MARGIN_PS = 5
$(ENGINE)/6_5_vt_setup.odb: $(ENGINE)/$(ENGINE_VT_IN).odb $(ENGINE)/$(ENGINE_VT_IN).spef flow/scripts/eco_vt.tcl $(ENGINE_OPEN)
	@echo "vt eco, setup: dice_engine from $(ENGINE_VT_IN)"
	$(ENGINE_BACK_ENV) CORNERS=SS ECO_VT_STEP=setup ECO_VT_ROUNDS=4 SETUP_MARGIN_PS=$(ENGINE_VT_SETUP_MARGIN_PS) ECO_VT_SHIFT_MARGIN_PS=20 ECO_VT_LAUNCH=1 SPEF_IN=$(ENGINE_VT_IN) \
	  STAGE_IN=$(ENGINE_VT_IN) STAGE_OUT=6_5_vt_setup $(OPENROAD) flow/scripts/eco_vt.tcl 2>&1 | tee $(ENGINE)/logs/6_5_vt_setup.log
# Clock branches of the paths that still miss the setup margin
# (flow/scripts/eco_vt_clock.tcl), between the setup and the hold steps, and
# a hold check of those cells after the hold step. In the release run the
# setup step left clock gate _72609_'s enable at -11.5 ps (launched from
# behind gate _72607_, 362 ps after the gate's own clock) and the crossing
# into partition 0's tbl_data[160] at -5.3 ps, every gate of both at the
# fastest flavour; the gate's branch holds 1,551 sinks, so the stage may
# move cells with up to 5,000 below them (never above a partition's clock
# pin), each kept only where the worst slack does not drop and the other
# endpoints' summed shortfall from the margin does not grow.
ENGINE_VT_CLOCK_SINKS = 5000
$(ENGINE)/6_5_vt_clock.odb: $(ENGINE)/6_5_vt_setup.odb flow/scripts/eco_vt_clock.tcl $(ENGINE_OPEN)
	@echo "vt eco, clock branches: dice_engine"
	$(ENGINE_BACK_ENV) CORNERS=SS ECO_VT_CLOCK_STEP=setup ECO_VT_CLOCK=core_clk ECO_VT_CLOCK_SINKS=$(ENGINE_VT_CLOCK_SINKS) \
	  SETUP_MARGIN_PS=$(ENGINE_VT_SETUP_MARGIN_PS) SPEF_IN=$(ENGINE_VT_IN) \
	  STAGE_IN=6_5_vt_setup STAGE_OUT=6_5_vt_clock $(OPENROAD) flow/scripts/eco_vt_clock.tcl 2>&1 | tee $(ENGINE)/logs/6_5_vt_clock.log
$(ENGINE)/6_5_vt_hold.odb: $(ENGINE)/6_5_vt_clock.odb flow/scripts/eco_vt.tcl $(ENGINE_OPEN)
	@echo "vt eco, hold: dice_engine"
	$(ENGINE_BACK_ENV) CORNERS=FF ECO_VT_STEP=hold ECO_VT_HOLD_MARGIN_PS=$(ENGINE_VT_HOLD_MARGIN_PS) SPEF_IN=$(ENGINE_VT_IN) \
	  STAGE_IN=6_5_vt_clock STAGE_OUT=6_5_vt_hold $(OPENROAD) flow/scripts/eco_vt.tcl 2>&1 | tee $(ENGINE)/logs/6_5_vt_hold.log
$(ENGINE)/6_5_vt_clock_hold.odb: $(ENGINE)/6_5_vt_hold.odb flow/scripts/eco_vt_clock.tcl $(ENGINE_OPEN)
	@echo "vt eco, clock branches' hold: dice_engine"
	$(ENGINE_BACK_ENV) CORNERS=FF ECO_VT_CLOCK_STEP=hold ECO_VT_HOLD_MARGIN_PS=$(ENGINE_VT_HOLD_MARGIN_PS) SPEF_IN=$(ENGINE_VT_IN) \
	  STAGE_IN=6_5_vt_hold STAGE_OUT=6_5_vt_clock_hold $(OPENROAD) flow/scripts/eco_vt_clock.tcl 2>&1 | tee $(ENGINE)/logs/6_5_vt_clock_hold.log
$(ENGINE)/6_5_vt.odb: $(ENGINE)/6_5_vt_clock_hold.odb flow/scripts/eco_vt.tcl $(ENGINE_OPEN)
	@echo "vt eco, setup check: dice_engine"
	$(ENGINE_BACK_ENV) CORNERS=SS ECO_VT_STEP=check SPEF_IN=$(ENGINE_VT_IN) \
	  STAGE_IN=6_5_vt_clock_hold STAGE_OUT=6_5_vt $(OPENROAD) flow/scripts/eco_vt.tcl 2>&1 | tee $(ENGINE)/logs/6_5_vt.log

# Grid ECO at the south and north edges (flow/dice_engine/grid_edges.tcl):
# M8 and M9 only, above the engine's signal layers
$(ENGINE)/6_6_grid.odb: $(ENGINE)/6_5_vt.odb flow/dice_engine/grid_edges.tcl
	@echo "grid at the edges: dice_engine"
	$(ENGINE_BACK_ENV) STAGE_IN=6_5_vt STAGE_OUT=6_6_grid $(OPENROAD) flow/dice_engine/grid_edges.tcl 2>&1 | tee $(ENGINE)/logs/6_6_grid.log

# The final database comes from the detailed route through the in-place
# clock stage, the threshold-voltage ECO and the grid ECO. The engine has no
# ECO with a reroute: one stalled at 558 router violations (eeco-1), and a
# smaller one stopped on pins of kept nets in every try (eslew-1).
ENGINE_FINAL_STAGE ?= 6_6_grid
$(ENGINE)/6_final.odb: $(ENGINE)/$(ENGINE_FINAL_STAGE).odb flow/scripts/finish.tcl flow/scripts/names.tcl
	@echo "final: dice_engine from $(ENGINE_FINAL_STAGE)"
	$(ENGINE_BACK_ENV) STAGE_IN=$(ENGINE_FINAL_STAGE) $(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(ENGINE)/logs/6_final.log

$(ENGINE)/6_final.gds: $(ENGINE)/6_final.odb $(GATHER)/6_final.gds flow/gds/stream.py
	@echo "gds: dice_engine"
	DESIGN=dice_engine DEF=$(ENGINE)/6_final.def GDS=$@ GDS_ALLOW_EMPTY='^fakeram' \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(filter-out dice_gather fakeram7_256x32,$(ENGINE_MACROS)),$(PLATFORM_DIR)/lef/$(macro).lef) $(ENGINE_VIEWS)/dice_gather.lef" \
	  GDS_FILES="$(ENGINE_CELL_GDS) $(GATHER)/6_final.gds" $(PYTHON_EXE) flow/gds/stream.py 2>&1 | tee $(ENGINE)/logs/6_gds.log

# Engine views for the accelerator, one session a corner for the Liberty
# and one a mode for the constraints. The slow corner's session writes the
# LEF too, which takes the Liberty's time. The netlist and the parasitics
# are the final stage's own, since the kit's extraction rules hold one corner.
ENGINE_HANDOFF = $(ENGINE)/views
ENGINE_MODES = func shift bist
ENGINE_VIEW_INPUTS = $(ENGINE)/6_final.odb $(ENGINE)/6_final.spef flow/dice_engine/engine_views.tcl flow/sdc/dice_engine.tcl
ENGINE_VIEW_ENV = $(ENGINE_ENV) ENGINE_DB=$(ENGINE)/6_final.odb SPEF=$(ENGINE)/6_final.spef VIEWS=$(ENGINE_HANDOFF) PARTITION_VIEWS=$(ENGINE_VIEWS)

.PHONY: engine-views
engine-views: $(ENGINE_HANDOFF)/dice_engine.lef $(foreach corner,$(VIEW_CORNERS),$(ENGINE_HANDOFF)/dice_engine_$(corner).lib) \
	$(foreach mode,$(ENGINE_MODES),$(ENGINE_HANDOFF)/dice_engine_$(mode).sdc) $(ENGINE_HANDOFF)/dice_engine.v $(ENGINE_HANDOFF)/dice_engine.spef

$(ENGINE_HANDOFF)/dice_engine_%.lib: $(ENGINE_VIEW_INPUTS) $(ENGINE_SDC) $(ENGINE_VIEWS)/dice_gather_%.lib
	@mkdir -p $(ENGINE)/logs
	@echo "views: dice_engine $*"
	$(ENGINE_VIEW_ENV) CORNER=$* SDC=$(ENGINE_SDC) CLOCK_PORTS="core_clk tck" VIEW_FREE_PORTS="test_mode scan_en scan_in[*]" \
		$(OPENROAD) flow/dice_engine/engine_views.tcl 2>&1 | tee $(ENGINE)/logs/views_$*.log

$(ENGINE_HANDOFF)/dice_engine.lef: $(ENGINE_HANDOFF)/dice_engine_SS.lib
	@test -s $@ && touch -r $< $@

$(ENGINE_HANDOFF)/dice_engine_%.sdc: $(ENGINE_VIEW_INPUTS) flow/sdc/dice_engine_%.sdc $(ENGINE_VIEWS)/dice_gather_SS.lib
	@mkdir -p $(ENGINE)/logs
	@echo "views: dice_engine $* constraints"
	$(ENGINE_VIEW_ENV) CORNER=SS MODE=$* SDC=flow/sdc/dice_engine_$*.sdc \
		$(OPENROAD) flow/dice_engine/engine_views.tcl 2>&1 | tee $(ENGINE)/logs/views_$*.log

$(ENGINE_HANDOFF)/dice_engine.v: $(ENGINE)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(ENGINE_HANDOFF)/dice_engine.spef: $(ENGINE)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# The view script must stop on a broken bump landing, on untimed ports and
# on a partition view without clock tree paths
.PHONY: engine-views-fault
engine-views-fault: $(ENGINE)/6_final.odb $(ENGINE)/6_final.spef
	$(ENGINE_VIEW_ENV) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(RUNTIME) tests/faults/engine_views.sh $(BUILD)/faults/engine_views
