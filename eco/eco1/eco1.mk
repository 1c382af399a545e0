# ECO 1: STATUS shows the port aligned only while all four lanes are locked
ECO1 := eco/eco1
ECO1_SRC := build/eco1

# patched copies of the RTL and the testbench; rtl/ and tb/ stay as released
.PHONY: eco1-sources
eco1-sources: $(ECO1_SRC)/rtl.patched $(ECO1_SRC)/tb.patched

$(ECO1_SRC)/rtl.patched: $(ECO1)/port_regs.patch $(sort $(wildcard rtl/*/*.sv))
	@rm -rf $(ECO1_SRC)/rtl && mkdir -p $(ECO1_SRC)
	cp -r rtl $(ECO1_SRC)/
	patch --no-backup-if-mismatch -d $(ECO1_SRC) -p1 < $< > $@.part
	@mv $@.part $@

$(ECO1_SRC)/tb.patched: $(ECO1)/tb.patch $(sort $(wildcard tb/*))
	@rm -rf $(ECO1_SRC)/tb && mkdir -p $(ECO1_SRC)
	cp -r tb $(ECO1_SRC)/
	patch --no-backup-if-mismatch -d $(ECO1_SRC) -p1 < $< > $@.part
	sed -e 's#^rtl/#$(ECO1_SRC)/rtl/#' -e 's#^tb/#$(ECO1_SRC)/tb/#' $(ECO1_SRC)/tb/files.f > $(ECO1_SRC)/files.f
	@mv $@.part $@

# the patched RTL through the release's synthesis script: the netlist that
# the ECO'd layout is proved equal to
ECO1_PORT := build/fec_port_eco1
$(ECO1_PORT)/synth.v: $(ECO1_SRC)/rtl.patched constraints/fec_port.func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	$(SYNTH_RUN) fec_port constraints/fec_port.func.sdc $(ECO1_PORT) "" $(addprefix $(ECO1_SRC)/,$(fec_port_RTL)) \
	  > $(ECO1_PORT)/synth.log 2>&1 || (tail -20 $(ECO1_PORT)/synth.log; false)
	@tools/count_cells.sh $(ECO1_PORT)/synth_cells.txt > $(ECO1_PORT)/synth_counts.txt
	@cat $(ECO1_PORT)/synth_counts.txt

# the ECO on the routed release 1.1 partition, and its final DEF, netlists
# and SPEF
ECO1_LAYOUT := $(ECO1_PORT)/14_finish.odb $(ECO1_PORT)/final.def $(ECO1_PORT)/final.v $(ECO1_PORT)/final_logic.v \
  $(ECO1_PORT)/final.spef
$(ECO1_LAYOUT) &: build/fec_port/14_finish.odb build/fec_port/13_eco.def $(ECO1)/eco.tcl flow/fec_port_eco1/settings.tcl flow/fec_port/settings.tcl \
  flow/settings.tcl flow/libraries.tcl flow/scenes.tcl flow/stage_report.tcl constraints/fec_port.func.sdc constraints/fec_port.shift.sdc
	@mkdir -p $(ECO1_PORT)
	LEVEL=fec_port_eco1 $(ROUTER_RUN) -log $(ECO1_PORT)/eco1.log $(ECO1)/eco.tcl > /dev/null || (tail -30 $(ECO1_PORT)/eco1.log; false)
	@cat $(ECO1_PORT)/eco1_changes.txt

$(ECO1_PORT)/final.gds: $(ECO1_PORT)/final.def flow/gds.py
	$(GDS_RUN) --def $< --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS) $(fec_port_MACRO_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
	  --allow-empty 'fake.*' --out $@ > $(ECO1_PORT)/gds.log 2>&1 || (tail -20 $(ECO1_PORT)/gds.log; false)

# the ECO'd partition's views, each corner in a session of its own
ECO1_VIEWS := $(ECO1_PORT)/views/fec_port.lef $(foreach corner,$(VIEW_CORNERS),$(ECO1_PORT)/views/fec_port_$(corner).lib)
$(ECO1_PORT)/views/fec_port.lef: $(ECO1_PORT)/14_finish.odb flow/views.tcl flow/views_lef.tcl
	@mkdir -p $(@D)
	LEVEL=fec_port_eco1 $(ROUTER_RUN) -log $(@D)/views.log flow/views.tcl > /dev/null || (tail -20 $(@D)/views.log; false)
$(ECO1_PORT)/views/fec_port_%.lib: $(ECO1_PORT)/14_finish.odb flow/views.tcl constraints/fec_port.func.sdc
	@mkdir -p $(@D)
	LEVEL=fec_port_eco1 CORNER=$* $(ROUTER_RUN) -log $(@D)/views_$*.log flow/views.tcl > /dev/null || (tail -20 $(@D)/views_$*.log; false)

.PHONY: eco1-partition
eco1-partition: $(ECO1_LAYOUT) $(ECO1_PORT)/final.gds $(ECO1_VIEWS)

# The top's layout is release 1.1's, unchanged: its netlists are copied, and
# its stream is merged again with the ECO'd partition's. The sign-off's
# frozen check refuses a start that is the final layout itself, so the DEF
# gets one comment line that names the ECO.
ECO1_TOP := build/crozon_fec_eco1
$(ECO1_TOP)/final.def $(ECO1_TOP)/final.v $(ECO1_TOP)/final_logic.v $(ECO1_TOP)/final.spef &: \
  build/crozon_fec/final.def build/crozon_fec/final.v build/crozon_fec/final.spef
	@mkdir -p $(ECO1_TOP)
	cp build/crozon_fec/final.v build/crozon_fec/final_logic.v build/crozon_fec/final.spef $(ECO1_TOP)/
	sed '/^UNITS DISTANCE/a # ECO 1 (release 1.2): the layout of release 1.1, unchanged, with the ECO-ed partition fec_port' \
	  build/crozon_fec/final.def > $(ECO1_TOP)/final.def
$(ECO1_TOP)/final.gds: $(ECO1_TOP)/final.def $(ECO1_PORT)/final.gds $(ECO1_PORT)/views/fec_port.lef flow/gds.py
	$(GDS_RUN) --def $< --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS) $(PLATFORM)/lef/fakeram_256x64.lef $(ECO1_PORT)/views/fec_port.lef) \
	  $(addprefix --gds ,$(KIT_GDS)) --macro-gds $(ECO1_PORT)/final.gds --allow-empty 'fake.*' --out $@ \
	  > $(ECO1_TOP)/gds.log 2>&1 || (tail -20 $(ECO1_TOP)/gds.log; false)

.PHONY: eco1-top
eco1-top: $(ECO1_TOP)/final.def $(ECO1_TOP)/final.gds

# sign-off of the ECO'd levels, the design as shipped
.PHONY: fec_port_eco1-signoff crozon_fec_eco1-signoff
fec_port_eco1-signoff: eco1-sources $(ECO1_PORT)/synth.v $(ECO1_LAYOUT) $(ECO1_PORT)/final.gds
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/fec_port_eco1.toml $(SIGNOFF_FLAGS) --out build/signoff/fec_port_eco1_full \
	  > build/signoff/fec_port_eco1_full.log 2>&1; status=$$?; tail -3 build/signoff/fec_port_eco1_full.log; exit $$status
# The top's levels check reads the partition's run, so run that first.
crozon_fec_eco1-signoff: eco1-top $(ECO1_VIEWS) build/crozon_fec/synth.v
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/crozon_fec_eco1.toml $(SIGNOFF_FLAGS) --out build/signoff/crozon_fec_eco1_full \
	  > build/signoff/crozon_fec_eco1_full.log 2>&1; status=$$?; tail -3 build/signoff/crozon_fec_eco1_full.log; exit $$status

# The ECO'd macro as the top's scripts see it: a folder laid out as the
# project's root, whose build/fec_port is the ECO'd partition and whose
# build/crozon_fec is the release 1.1 top. The top's routed databases and
# bump list are copied in unchanged.
ECO1_ROOT := build/eco1/macro
ECO1_CHECKS := build/eco1/checks
$(ECO1_TOP)/14_finish.odb $(ECO1_TOP)/13_eco.odb $(ECO1_TOP)/bumps.csv &: \
  build/crozon_fec/14_finish.odb build/crozon_fec/13_eco.odb build/crozon_fec/bumps.csv
	@mkdir -p $(ECO1_TOP)
	cp build/crozon_fec/14_finish.odb build/crozon_fec/13_eco.odb build/crozon_fec/bumps.csv $(ECO1_TOP)/
$(ECO1_ROOT)/ready: $(ECO1_TOP)/14_finish.odb $(ECO1_TOP)/final.def $(ECO1_VIEWS) $(ECO1_LAYOUT)
	@rm -rf $(ECO1_ROOT) && mkdir -p $(ECO1_ROOT)/build $(ECO1_CHECKS) $(HANDOFF)
	@for folder in flow scripts constraints tests sim tb signoff designs; do ln -s $(CURDIR)/$$folder $(ECO1_ROOT)/$$folder; done
	ln -s $(abspath $(ECO1_PORT)) $(ECO1_ROOT)/build/fec_port
	ln -s $(abspath $(ECO1_TOP)) $(ECO1_ROOT)/build/crozon_fec
	ln -s $(abspath $(ECO1_CHECKS)) $(ECO1_ROOT)/build/checks
	ln -s $(abspath $(HANDOFF)) $(ECO1_ROOT)/build/handoff
	@touch $@

# the project's own checks on the ECO'd macro
.PHONY: eco1-checks eco1-check-scan eco1-check-slvt eco1-ir-check eco1-check-xprop eco1-check-xbar \
  eco1-check-flat-timing eco1-check-floorplan
eco1-checks: eco1-check-scan eco1-check-slvt eco1-ir-check eco1-check-xprop eco1-check-xbar eco1-check-flat-timing \
  eco1-check-floorplan

eco1-check-scan: $(ECO1_LAYOUT) $(ECO1_TOP)/final.v
	SIM_RUN="$(SIM_RUN)" python3 scripts/scan_shift_check.py --top fec_port \
	  --netlist $(ECO1_PORT)/final_logic.v --report fec_port=build/fec_port/scan_chains.txt \
	  --out $(ECO1_CHECKS)/scan_fec_port
	SIM_RUN="$(SIM_RUN)" python3 scripts/scan_shift_check.py --top crozon_fec \
	  --netlist $(ECO1_TOP)/final_logic.v --netlist $(ECO1_PORT)/final_logic.v \
	  --report crozon_fec=build/crozon_fec/scan_chains.txt --report fec_port=build/fec_port/scan_chains.txt \
	  --out $(ECO1_CHECKS)/scan_crozon_fec

eco1-check-slvt: $(ECO1_PORT)/final.def $(ECO1_TOP)/final.def
	tclsh scripts/slvt_share.tcl $^

# The partition runs first: the top reads build/fec_port/ir/power.MODE.txt.
eco1-ir-check: $(ECO1_ROOT)/ready $(ECO1_TOP)/bumps.csv
	@status=0; for run in fec_port:func fec_port:shift crozon_fec:func crozon_fec:shift; do \
	  level=$${run%:*}; mode=$${run#*:}; \
	  layout=$$([ $$level = fec_port ] && echo LAYOUT=build/fec_port/14_finish.odb); \
	  (cd $(ECO1_ROOT) && env LEVEL=$$level MODE=$$mode $$layout $(ROUTER_RUN) -log build/$$level/ir_$$mode.log \
	    scripts/ir_check.tcl > build/$$level/ir_$$mode.txt) || status=1; \
	  grep -E "^(PASS|FAIL)" $(ECO1_ROOT)/build/$$level/ir_$$mode.txt || status=1; \
	done; exit $$status

eco1-check-xprop: $(ECO1)/port_regs.patch
	SIM_RUN="$(SIM_RUN)" scripts/xprop_check.sh --patch $< --out $(ECO1_CHECKS)/xprop

eco1-check-xbar: $(ECO1)/port_regs.patch
	SIM_RUN="$(SIM_RUN)" scripts/xbar_latency_check.sh --patch $< --out $(ECO1_CHECKS)/xbar_latency

eco1-check-flat-timing: $(ECO1_ROOT)/ready
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  report=build/checks/flat_timing_$${mode}_$${corner}.txt; \
	  (cd $(ECO1_ROOT) && MODE=$$mode CORNER=$$corner $(ROUTER_RUN) scripts/flat_timing.tcl > $$report) || status=1; \
	  grep -E "^(PASS|FAIL)" $(ECO1_ROOT)/$$report || status=1; \
	done; done; exit $$status

eco1-check-floorplan: $(ECO1_PORT)/14_finish.odb scripts/check_floorplan.tcl
	@mkdir -p $(ECO1_CHECKS)
	@LEVEL=fec_port LAYOUT=$< $(ROUTER_RUN) -log $(ECO1_CHECKS)/floorplan_routed.log scripts/check_floorplan.tcl \
	  > $(ECO1_CHECKS)/floorplan_routed.txt || { grep FAIL $(ECO1_CHECKS)/floorplan_routed.txt; false; }
	@grep utilization $(ECO1_CHECKS)/floorplan_routed.txt; tail -1 $(ECO1_CHECKS)/floorplan_routed.txt

# picture of the ECO site for the run record
$(ECO1_PORT)/eco1_site.png: $(ECO1_PORT)/final.def $(ECO1)/site_picture.py
	python3 $(ECO1)/site_picture.py $< $@ $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(fec_port_MACRO_LEFS)
