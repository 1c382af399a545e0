# Crozon-FEC implementation flow
include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export THREADS

LEVELS := fec_port crozon_fec

fec_port_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/port/*.sv))
crozon_fec_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv))
crozon_fec_BLACKBOXES := fec_port

# placement and routing stages, each saved as build/LEVEL/STAGE.odb and .def
PLACE_STAGES := 2_floorplan 3_pins 4_macros 5_grid 6_scan_swap 7_global_place 8_scan_stitch 9_detail_place
ROUTE_STAGES := 10_clock_tree 11_global_route 12_detail_route 13_eco 14_finish

# stage scripts: the level's own where it has one
stage_name = $(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1))
stage_script = $(firstword $(wildcard flow/$(1)/$(call stage_name,$(2)).tcl) flow/$(call stage_name,$(2)).tcl)

.PHONY: all help ci-flow check-floorplan-fails views handoff \
  $(foreach level,$(LEVELS),$(level)-synth $(level)-place $(level)-route $(level)-gds $(level)-signoff $(level)-early $(level)-clean) \
  fec_port-abstract
.DELETE_ON_ERROR:

all: crozon_fec-place

help:
	@echo "make fec_port-place | crozon_fec-place    synthesis to detailed placement"
	@echo "make LEVEL-synth                          synthesis alone"
	@echo "make fec_port-abstract                    the partition's LEF and Liberty views of its placement"
	@echo "make LEVEL-route                          clock tree, global and detailed route"
	@echo "make LEVEL-gds                            fill, final DEF and netlist, and the merged GDS"
	@echo "make views                                the routed partition's views, which the top reads"
	@echo "make handoff                              the routed macro's views, IR maps and hold reports"
	@echo "make LEVEL-signoff                        the whole sign-off run of the level (SIGNOFF_FLAGS=--release for a release)"
	@echo "make signoff                              every level from the RTL, sign-off of both and the own checks"
	@echo "make LEVEL-early                          early sign-off of the level's constraints on its placement"
	@echo "make ci-flow                              the partition to global placement, checks and equivalence"
	@echo "make check-floorplan-fails                the floorplan check on a faulty layout"
	@echo "make check-unclocked-fails                the clock check on shift timing with scan_en held at 1"

define level_rules
$(1)-synth: build/$(1)/synth.v
$(1)-place: build/$(1)/9_detail_place.odb build/$(1)/place_report.txt
	LEVEL=$(1) LAYOUT=build/$(1)/9_detail_place.odb $$(ROUTER_RUN) -log build/$(1)/floorplan_check.log \
	  scripts/check_floorplan.tcl > build/$(1)/floorplan_check.txt || { grep FAIL build/$(1)/floorplan_check.txt; false; }
	@tail -1 build/$(1)/floorplan_check.txt
$(1)-clean:
	rm -rf build/$(1)

# Synthesis reads a snapshot of the RTL, which the equivalence check reads
# too, so that edits made meanwhile can't set the two apart.
build/$(1)/synth.v: $$($(1)_RTL) constraints/$(1).func.sdc tools/synth.tcl
	@rm -rf build/$(1)/snapshot && mkdir -p build/$(1)/snapshot
	cp --parents $$($(1)_RTL) build/$(1)/snapshot/
	$$(SYNTH_RUN) $(1) constraints/$(1).func.sdc build/$(1) "$$($(1)_BLACKBOXES)" $$(addprefix build/$(1)/snapshot/,$$($(1)_RTL)) > build/$(1)/synth.log 2>&1 || (tail -20 build/$(1)/synth.log; false)
	@tools/count_cells.sh build/$(1)/synth_cells.txt > build/$(1)/synth_counts.txt
	@cat build/$(1)/synth_counts.txt

build/$(1)/2_floorplan.odb: build/$(1)/synth.v flow/clock_gates.sh
build/$(1)/3_pins.odb: build/$(1)/2_floorplan.odb
build/$(1)/4_macros.odb: build/$(1)/3_pins.odb
build/$(1)/5_grid.odb: build/$(1)/4_macros.odb
build/$(1)/6_scan_swap.odb: build/$(1)/5_grid.odb
build/$(1)/7_global_place.odb: build/$(1)/6_scan_swap.odb constraints/$(1).func.sdc
build/$(1)/8_scan_stitch.odb: build/$(1)/7_global_place.odb
build/$(1)/9_detail_place.odb: build/$(1)/8_scan_stitch.odb constraints/$(1).func.sdc
build/$(1)/10_clock_tree.odb: build/$(1)/9_detail_place.odb constraints/$(1).func.sdc constraints/$(1).shift.sdc \
  flow/scenes.tcl flow/clocking.tcl flow/stage_report.tcl flow/repair_timing.tcl flow/branches.tcl
build/$(1)/11_global_route.odb: build/$(1)/10_clock_tree.odb flow/repair_timing.tcl flow/branches.tcl flow/clocking.tcl
build/$(1)/12_detail_route.odb: build/$(1)/11_global_route.odb
build/$(1)/13_eco.odb: build/$(1)/12_detail_route.odb flow/scenes.tcl flow/clocking.tcl flow/stage_report.tcl flow/repair_timing.tcl
build/$(1)/14_finish.odb: build/$(1)/13_eco.odb
build/$(1)/final.def build/$(1)/final.v: build/$(1)/14_finish.odb ;

$(1)-route: build/$(1)/12_detail_route.odb
	@grep -h "^worst\|^tns\|^Design area\|^cells" build/$(1)/10_clock_tree.rpt build/$(1)/11_global_route.rpt
$(1)-gds: build/$(1)/final.gds
$(1)-signoff: build/$(1)/final.def build/$(1)/final.gds
	@mkdir -p build/signoff
	signoff run signoff/$(1).toml $$(SIGNOFF_FLAGS) --out build/signoff/$(1)_full > build/signoff/$(1)_full.log 2>&1; \
	  status=$$$$?; tail -3 build/signoff/$(1)_full.log; exit $$$$status

build/$(1)/final.gds: build/$(1)/final.def flow/gds.py
	$$(GDS_RUN) --def build/$(1)/final.def --lyt $$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  $$(addprefix --lef ,$$(KIT_LEFS) $$($(1)_MACRO_LEFS)) $$(addprefix --gds ,$$(KIT_GDS)) \
	  $$(addprefix --macro-gds ,$$($(1)_MACRO_GDS)) --allow-empty 'fake.*' --out $$@ > build/$(1)/gds.log 2>&1 \
	  || (tail -20 build/$(1)/gds.log; false)

build/$(1)/place_report.txt: build/$(1)/9_detail_place.odb flow/report.tcl
	LEVEL=$(1) STAGE=9_detail_place $$(ROUTER_RUN) -log build/$(1)/place_report.log flow/report.tcl > /dev/null
	@cat $$@

endef

define stage_rule
build/$(1)/$(2).odb: $(call stage_script,$(1),$(2)) flow/settings.tcl flow/libraries.tcl flow/$(1)/settings.tcl
	LEVEL=$(1) $$(ROUTER_RUN) -log build/$(1)/$(2).log $$< > /dev/null || (tail -30 build/$(1)/$(2).log; false)
	@flow/clock_gates.sh $(1) $(2)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(PLACE_STAGES) $(ROUTE_STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

build/%.def: build/%.odb ;

# layout streams, in KLayout's Python: the kit's cells, and the memories and partitions as each level uses them
PYTHON_EXE ?= python3
GDS_RUN = $(PYTHON_EXE) flow/gds.py
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
fec_port_MACRO_LEFS := $(PLATFORM)/lef/fakeregfile_128x64.lef
crozon_fec_MACRO_LEFS := $(PLATFORM)/lef/fakeram_256x64.lef build/fec_port/views/fec_port.lef
crozon_fec_MACRO_GDS := build/fec_port/final.gds
build/crozon_fec/final.gds: build/fec_port/final.gds

# partition views from its routed layout, each corner in a session of its own
VIEW_CORNERS := slow typical fast
PARTITION_VIEWS := build/fec_port/views/fec_port.lef $(foreach corner,$(VIEW_CORNERS),build/fec_port/views/fec_port_$(corner).lib)
views: $(PARTITION_VIEWS)
build/fec_port/views/fec_port.lef: build/fec_port/14_finish.odb flow/views.tcl flow/views_lef.tcl
	@mkdir -p $(@D)
	LEVEL=fec_port $(ROUTER_RUN) -log build/fec_port/views/views.log flow/views.tcl > /dev/null || (tail -20 build/fec_port/views/views.log; false)
build/fec_port/views/fec_port_%.lib: build/fec_port/14_finish.odb flow/views.tcl constraints/fec_port.func.sdc
	@mkdir -p $(@D)
	LEVEL=fec_port CORNER=$* $(ROUTER_RUN) -log build/fec_port/views/views_$*.log flow/views.tcl > /dev/null || (tail -20 build/fec_port/views/views_$*.log; false)

# hand-off views of the routed macro, one kind or corner a session, with its
# IR maps and hold reports in both modes
HANDOFF := build/handoff
HANDOFF_VIEWS := $(HANDOFF)/crozon_fec.gds $(HANDOFF)/crozon_fec.lef $(HANDOFF)/crozon_fec.v \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/crozon_fec_$(corner).lib $(HANDOFF)/crozon_fec_shift_$(corner).lib \
    $(HANDOFF)/fec_port_$(corner).spef) \
  $(foreach mode,func shift,$(HANDOFF)/crozon_fec.$(mode).sdc)
handoff: $(HANDOFF_VIEWS) ir-check check-flat-timing
	@mkdir -p $(HANDOFF)/reports
	@for mode in func shift; do \
	  cp build/checks/flat_timing_$${mode}_fast.txt $(HANDOFF)/reports/crozon_fec_hold_$$mode.txt; \
	  for rail in VDD:0.7 VSS:0; do \
	    python3 scripts/ir_map.py build/crozon_fec/ir/$${rail%:*}.$$mode.voltage.csv $${rail#*:} \
	      $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' build/crozon_fec/final.def) \
	      $(HANDOFF)/reports/crozon_fec_ir_$${rail%:*}_$$mode.png || exit 1; \
	  done; \
	done | tee $(HANDOFF)/reports/ir_maps.txt
	@cp build/crozon_fec/ir_func.txt build/crozon_fec/ir_shift.txt $(HANDOFF)/reports/
	@ls $(HANDOFF) $(HANDOFF)/reports
$(HANDOFF)/crozon_fec.gds: build/crozon_fec/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/crozon_fec.lef $(HANDOFF)/crozon_fec.v &: build/crozon_fec/14_finish.odb $(PARTITION_VIEWS) flow/handoff.tcl
	@mkdir -p $(@D)
	VIEW=abstract $(ROUTER_RUN) -log $(HANDOFF)/abstract.log flow/handoff.tcl > /dev/null || (tail -20 $(HANDOFF)/abstract.log; false)
$(HANDOFF)/crozon_fec_%.lib: build/crozon_fec/14_finish.odb $(PARTITION_VIEWS) flow/handoff.tcl constraints/crozon_fec.func.sdc
	@mkdir -p $(@D)
	VIEW=timing CORNER=$* $(ROUTER_RUN) -log $(HANDOFF)/timing_$*.log flow/handoff.tcl > /dev/null || (tail -20 $(HANDOFF)/timing_$*.log; false)
$(HANDOFF)/crozon_fec_shift_%.lib: build/crozon_fec/14_finish.odb $(PARTITION_VIEWS) flow/handoff.tcl constraints/crozon_fec.shift.sdc
	@mkdir -p $(@D)
	VIEW=timing MODE=shift CORNER=$* $(ROUTER_RUN) -log $(HANDOFF)/timing_shift_$*.log flow/handoff.tcl > /dev/null || (tail -20 $(HANDOFF)/timing_shift_$*.log; false)
$(HANDOFF)/crozon_fec.%.sdc: build/crozon_fec/14_finish.odb $(PARTITION_VIEWS) flow/handoff.tcl constraints/crozon_fec.%.sdc
	@mkdir -p $(@D)
	VIEW=constraints MODE=$* $(ROUTER_RUN) -log $(HANDOFF)/constraints_$*.log flow/handoff.tcl > /dev/null || (tail -20 $(HANDOFF)/constraints_$*.log; false)
$(HANDOFF)/fec_port_%.spef: build/fec_port/views/fec_port_%.lib
	cp build/fec_port/views/fec_port_$*.spef $@

# The top places each partition from its routed views.
build/crozon_fec/2_floorplan.odb: $(PARTITION_VIEWS)
crozon_fec-signoff: build/signoff/fec_port_full/report.json

fec_port-abstract: build/fec_port/abstract/fec_port.lef build/fec_port/abstract/fec_port_slow.lib build/fec_port/abstract/fec_port_typical.lib build/fec_port/abstract/fec_port_fast.lib

build/fec_port/abstract/fec_port.lef: build/fec_port/9_detail_place.odb flow/abstract_lef.tcl
	@mkdir -p $(@D)
	LEVEL=fec_port $(ROUTER_RUN) -log build/fec_port/abstract/lef.log flow/abstract_lef.tcl > /dev/null

build/fec_port/abstract/fec_port_%.lib: build/fec_port/9_detail_place.odb flow/abstract_lib.tcl constraints/fec_port.func.sdc
	@mkdir -p $(@D)
	LEVEL=fec_port CORNER=$* $(ROUTER_RUN) -log build/fec_port/abstract/lib_$*.log flow/abstract_lib.tcl > /dev/null

# pictures
build/%/layout.png: build/%/9_detail_place.odb flow/image.tcl
	LEVEL=$* QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > build/$*/image.log 2>&1

# routed pictures for runs/, 800 pixels at most and 64 colours
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),build/$(level)/routed.png)
build/%/routed.png: build/%/14_finish.odb flow/image.tcl
	LEVEL=$* STAGE=14_finish QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > build/$*/image.log 2>&1
	convert build/$*/layout.png -resize 800x800 -colors 64 $@

# continuous integration: the partition to global placement, its checks, and
# the equivalence of that netlist with the RTL. Every check runs, and the
# target fails at the end if any of them failed.
ci-flow: build/fec_port/8_scan_stitch.odb
	@status=0; \
	for mode in func shift; do \
	  LEVEL=fec_port STAGE=8_scan_stitch MODE=$$mode $(ROUTER_RUN) -log build/fec_port/ci_check.$$mode.log \
	    flow/check_stage.tcl > build/fec_port/ci_check.$$mode.txt || status=1; \
	  grep -E "^(PASS|FAIL)" build/fec_port/ci_check.$$mode.txt || status=1; \
	done; \
	LEVEL=fec_port LAYOUT=build/fec_port/8_scan_stitch.odb $(ROUTER_RUN) -log build/fec_port/ci_floorplan.log \
	  scripts/check_floorplan.tcl > build/fec_port/ci_floorplan.txt || status=1; \
	grep -E "^FAIL|CHECK" build/fec_port/ci_floorplan.txt || status=1; \
	$(EQUIV_RUN) fec_port build/fec_port/8_scan_stitch.odb "$(addprefix build/fec_port/snapshot/,$(fec_port_RTL))" || status=1; \
	exit $$status

# early sign-off of each level's constraints on its placed layout
$(foreach level,$(LEVELS),$(level)-early): %-early: build/%/9_detail_place.odb
	signoff run signoff/$*.toml --early build/$*/9_detail_place.def

# The floorplan check must fail on a layout with known faults.
check-floorplan-fails:
	@mkdir -p build/flowdev
	@if LEVEL=fec_port LAYOUT=tests/cases/bad_floorplan/fec_port.def $(ROUTER_RUN) -log build/flowdev/bad_floorplan.log scripts/check_floorplan.tcl > build/flowdev/bad_floorplan.txt; then \
	  echo "floorplan check passed a faulty layout"; false; \
	else \
	  grep FAIL build/flowdev/bad_floorplan.txt; echo "floorplan check failed as it should"; \
	fi
	@for case in 46.5:FAIL 48.0:PASS 49.5:FAIL; do \
	  target=$${case%%:*}; verdict=$${case#*:}; \
	  python3 tests/cases/utilization_case.py --utilization $$target --out build/flowdev/utilization_$$target.def || exit 1; \
	  LEVEL=fec_port LAYOUT=build/flowdev/utilization_$$target.def $(ROUTER_RUN) -log build/flowdev/utilization_$$target.log \
	    scripts/check_floorplan.tcl > build/flowdev/utilization_$$target.txt; \
	  grep "^$$verdict utilization:" build/flowdev/utilization_$$target.txt \
	    || { echo "floorplan check did not say $$verdict on a routed layout at $$target% utilization"; exit 1; }; \
	done
	@echo "floorplan check held routed utilization from both sides as it should"
	@python3 tests/cases/utilization_case.py --utilization 48.0 --m6-band-wire --out build/flowdev/band_wire.def
	@LEVEL=fec_port LAYOUT=build/flowdev/band_wire.def $(ROUTER_RUN) -log build/flowdev/band_wire.log \
	  scripts/check_floorplan.tcl > build/flowdev/band_wire.txt; \
	grep "^FAIL M6 band signals: 1 signal nets" build/flowdev/band_wire.txt \
	  || { echo "floorplan check passed a signal on M6 in the partition's band"; exit 1; }
	@echo "floorplan check failed on a routed signal in the M6 band as it should"

# The stage check must fail on shift timing with scan_en held at 1 on its
# port, where OpenSTA stops the clock's rise at every clock gate. The
# router's own timer passes it, so this runs in OpenROAD on the stage's DEF.
# It needs a level with clock gates. The check on the committed shift SDC,
# which holds the scan flops' SE pins instead, is shown alongside.
.PHONY: check-unclocked-fails
check-unclocked-fails: build/fec_port/8_scan_stitch.odb flow/check_stage.tcl flow/clocking.tcl constraints/fec_port.shift.sdc
	@mkdir -p build/flowdev
	@for hold in 1 0; do \
	  LEVEL=fec_port STAGE=8_scan_stitch MODE=shift LAYOUT=build/fec_port/8_scan_stitch.def HOLD_SCAN_ENABLE_PORT=$$hold \
	    openroad -threads $(THREADS) -no_init -no_splash -exit -log build/flowdev/unclocked_$$hold.log flow/check_stage.tcl \
	    > build/flowdev/unclocked_$$hold.txt; \
	done; \
	echo "committed shift SDC:"; grep "clocks shift" build/flowdev/unclocked_0.txt; \
	echo "scan_en held at 1:"; grep "^FAIL clocks shift" build/flowdev/unclocked_1.txt \
	  || { echo "clock check passed shift timing with scan_en held at 1"; exit 1; }
	@echo "clock check failed with scan_en held at 1 as it should"

include checks.mk
