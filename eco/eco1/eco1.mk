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
