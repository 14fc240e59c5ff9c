DESIGN      = urbino_fpu
NUM_THREADS = 8
# Detailed routing runs alone, on more threads, and stops after a fixed number of
# iterations so that a run ends in a known time, however many markers remain.
ROUTE_THREADS    = 12
ROUTE_ITERATIONS = 15
BUILD      ?= build/$(DESIGN)
RTL        ?= $(sort $(wildcard rtl/*.sv))
ABC_DELAY  ?= 900

export FLOW_HOME ?= /opt/orfs/flow
export BUILD RTL ABC_DELAY NUM_THREADS ROUTE_ITERATIONS

SHELL       = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn scan place stitch dpl repair cts clock_report grt route eco fill final gds views activity ir signoff signoff_checks pictures check clean FORCE

OPENROAD = openroad -exit -no_splash -threads $(NUM_THREADS)
ROUTER   = openroad -exit -no_splash -threads $(ROUTE_THREADS)
ODB_PY   = openroad -python -exit -threads $(NUM_THREADS)
LOGS     = $(BUILD)/logs
LOG      = 2>&1 | tee $(LOGS)/$(basename $(notdir $@)).log

PLATFORM = $(FLOW_HOME)/platforms/asap7
SETUP = flow/setup.tcl flow/flow.sdc constraints/$(DESIGN).func.sdc

# STAMPS
# Each stage follows the content of its scripts and settings, not their dates, because a
# checkout gives every file a new date. Products inside $(BUILD) are ordered by date.
define stamp
$(BUILD)/stamps/$(1): FORCE
	@mkdir -p $$(@D) $(LOGS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,flow/synth.tcl $(RTL),ABC_DELAY=$(ABC_DELAY) FLOW_HOME=$(FLOW_HOME)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/floorplan.py $(SETUP)))
$(eval $(call stamp,pdn,flow/pdn.tcl $(SETUP)))
$(eval $(call stamp,scan,flow/scan_swap.py))
$(eval $(call stamp,place,flow/place.tcl $(SETUP)))
$(eval $(call stamp,stitch,flow/scan_stitch.py))
$(eval $(call stamp,dpl,flow/dpl.tcl $(SETUP)))
$(eval $(call stamp,cts,flow/cts.tcl $(SETUP)))
$(eval $(call stamp,clock_report,flow/clock_report.tcl $(SETUP)))
$(eval $(call stamp,grt,flow/grt.tcl $(SETUP)))
$(eval $(call stamp,route,flow/route.tcl $(SETUP),ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)))
$(eval $(call stamp,eco,flow/eco_extract.tcl flow/eco_electrical.sh flow/eco_electrical.tcl flow/eco.tcl flow/eco_apply.tcl $(SETUP),ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)))
$(eval $(call stamp,fill,flow/fill.tcl $(SETUP)))
$(eval $(call stamp,final,flow/final.tcl $(SETUP)))
$(eval $(call stamp,gds,$(PLATFORM)/KLayout/asap7.lyt,GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)))
$(eval $(call stamp,views,flow/views.tcl constraints/$(DESIGN).func.sdc))
$(eval $(call stamp,activity,flow/activity.sh rtl/fpu_pkg.sv tb/workload_trace.sv tb/urbino_fpu_tb.sv tb/fakeregfile_64x64.sv \
  tests/xprop/ICGx1_ASAP7_75t_L.v tests/cases/workload.hex))
$(eval $(call stamp,ir,flow/ir.tcl constraints/$(DESIGN).func.sdc))

# STAGES
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/stamps/synth
	yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/synth.v $(BUILD)/stamps/floorplan
	$(OPENROAD) flow/floorplan.tcl $(LOG)
	$(ODB_PY) flow/floorplan.py $(BUILD)/2_1_outline.odb $@ 2>&1 | tee -a $(LOGS)/$(basename $(notdir $@)).log

pdn: $(BUILD)/3_pdn.odb
$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(BUILD)/stamps/pdn
	$(OPENROAD) flow/pdn.tcl $(LOG)

scan: $(BUILD)/4_scan.odb
$(BUILD)/4_scan.odb: $(BUILD)/3_pdn.odb $(BUILD)/stamps/scan
	$(ODB_PY) flow/scan_swap.py $< $@ $(LOG)

place: $(BUILD)/5_place.odb
$(BUILD)/5_place.odb: $(BUILD)/4_scan.odb $(BUILD)/stamps/place
	$(OPENROAD) flow/place.tcl $(LOG)
	python3 flow/slvt_share.py $@

stitch: $(BUILD)/6_stitch.odb
$(BUILD)/6_stitch.odb: $(BUILD)/5_place.odb $(BUILD)/stamps/stitch
	$(ODB_PY) flow/scan_stitch.py $< $@ $(LOG)

dpl repair: $(BUILD)/7_dpl.odb
$(BUILD)/7_dpl.odb: $(BUILD)/6_stitch.odb $(BUILD)/stamps/dpl
	$(OPENROAD) flow/dpl.tcl $(LOG)
	python3 flow/slvt_share.py $@

cts: $(BUILD)/8_cts.odb
$(BUILD)/8_cts.odb: $(BUILD)/7_dpl.odb $(BUILD)/stamps/cts
	$(OPENROAD) flow/cts.tcl $(LOG)
	python3 flow/slvt_share.py $@

clock_report: $(BUILD)/reports/8_cts_clock.rpt
$(BUILD)/reports/8_cts_clock.rpt: $(BUILD)/8_cts.odb $(BUILD)/stamps/clock_report
	DATABASE=$< $(OPENROAD) flow/clock_report.tcl | tee $@

grt: $(BUILD)/9_grt.odb
$(BUILD)/9_grt.odb: $(BUILD)/8_cts.odb $(BUILD)/stamps/grt
	$(OPENROAD) flow/grt.tcl $(LOG)
	python3 flow/slvt_share.py $@

route: $(BUILD)/10_route.odb
$(BUILD)/10_route.odb: $(BUILD)/9_grt.odb $(BUILD)/stamps/route
	$(ROUTER) flow/route.tcl $(LOG)

# The ECO first repairs slew on the extracted routed wires, rerouting only the nets that
# it touches, and then swaps cells to SLVT for setup without moving a wire. Where the
# reroute stops in every try, the routed database goes on unrepaired, so that the views
# are still built and the sign-off reports the slew.
eco: $(BUILD)/10_eco.odb
$(BUILD)/10_eco.odb: $(BUILD)/10_route.odb $(BUILD)/stamps/eco
	$(OPENROAD) flow/eco_extract.tcl $(LOG)
	bash flow/eco_electrical.sh $(ROUTER) 2>&1 | tee -a $(LOGS)/10_eco.log || { \
	  echo 'eco: slew repair stopped, the routed database is kept without it' | tee -a $(LOGS)/10_eco.log; \
	  cp $(BUILD)/10_route.odb $(BUILD)/10_eco_route.odb; }
	$(ROUTER) flow/eco.tcl 2>&1 | tee -a $(LOGS)/10_eco.log
	$(OPENROAD) flow/eco_apply.tcl 2>&1 | tee -a $(LOGS)/10_eco.log
	python3 flow/slvt_share.py $@

fill: $(BUILD)/11_fill.odb
$(BUILD)/11_fill.odb: $(BUILD)/10_eco.odb $(BUILD)/stamps/fill
	$(OPENROAD) flow/fill.tcl $(LOG)

# One recipe writes all four, so that make sees each of them change.
final: $(BUILD)/final.odb
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef &: $(BUILD)/11_fill.odb $(BUILD)/stamps/final
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log
	python3 flow/slvt_share.py $(BUILD)/final.odb

# GDS
# The register files have no layout and stay empty cells, which the merge allows by name.
# KLayout finds the LEFs relative to the DEF's folder.
GDS_ALLOW_EMPTY = fakeregfile_64x64
LEFS = $(addprefix $(PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
         asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef)
CELL_GDS = $(addprefix $(PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/stamps/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/final_gds.log

# VIEWS
VIEWS = $(BUILD)/views
views: $(addprefix $(VIEWS)/$(DESIGN),.gds .lef _ss.lib _ff.lib .v _ss.spef _ff.spef .sdc)
$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	mkdir -p $(@D) && cp $< $@
$(VIEWS)/$(DESIGN).v: $(BUILD)/final.v
	mkdir -p $(@D) && cp $< $@
$(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/final.spef
	mkdir -p $(@D) && cp $< $@

# The timing model is written without the SDC's input driver.
$(VIEWS)/$(DESIGN).func.sdc: constraints/$(DESIGN).func.sdc
	mkdir -p $(@D) && grep -v '^set_driving_cell' $< > $@
$(VIEWS)/$(DESIGN)_ff.lib: $(BUILD)/final.odb $(VIEWS)/$(DESIGN)_ff.spef $(VIEWS)/$(DESIGN).func.sdc $(BUILD)/stamps/views
	CORNER=ff $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_ff.log
$(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).sdc &: $(BUILD)/final.odb $(VIEWS)/$(DESIGN)_ss.spef \
    $(VIEWS)/$(DESIGN).func.sdc $(BUILD)/stamps/views
	CORNER=ss $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_ss.log

# POWER AND IR DROP
# The workload's toggles on the final netlist give the activity at each corner.
activity: $(BUILD)/activity/workload.vcd
$(BUILD)/activity/workload.vcd: $(BUILD)/final.v $(BUILD)/stamps/activity
	sh flow/activity.sh 2>&1 | tee $(LOGS)/activity.log

ir: $(BUILD)/reports/ir_ss.rpt $(BUILD)/reports/ir_ff.rpt
$(BUILD)/reports/ir_%.rpt: $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/activity/workload.vcd $(BUILD)/stamps/ir
	CORNER=$* $(OPENROAD) flow/ir.tcl 2>&1 | tee $(LOGS)/ir_$*.log

# HAND-OFF
# Every view that chip integration takes, in one folder. The timing reports time the final
# database in one session for each mode and corner, and the power and drop reports are the
# ir stage's own.
HANDOFF  = $(BUILD)/handoff
MODES    = func shift
RELEASED = $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib
MODE_SDC = $(foreach mode,$(MODES),constraints/$(DESIGN).$(mode).sdc)

$(eval $(call stamp,handoff_sdc,flow/handoff_sdc.tcl flow/handoff_liberty.tcl $(MODE_SDC)))
$(eval $(call stamp,handoff_timing,flow/handoff_timing.tcl flow/handoff_liberty.tcl $(MODE_SDC)))
$(eval $(call stamp,handoff_ports,flow/handoff_ports.py))

.PHONY: handoff release_views
handoff: $(addprefix $(HANDOFF)/,$(RELEASED)) \
  $(addprefix $(HANDOFF)/$(DESIGN),.gds .v _ss.spef _ff.spef .func.sdc .shift.sdc _clock.rpt) \
  $(foreach mode,$(MODES),$(HANDOFF)/$(DESIGN)_ports_$(mode).rpt \
    $(foreach corner,ss ff,$(HANDOFF)/$(DESIGN)_timing_$(mode)_$(corner).rpt $(HANDOFF)/$(DESIGN)_ports_$(mode)_$(corner).tsv)) \
  $(foreach corner,ss ff,$(HANDOFF)/$(DESIGN)_ir_$(corner).rpt $(HANDOFF)/$(DESIGN)_power_$(corner).rpt)

$(addprefix $(HANDOFF)/$(DESIGN),.gds .v _ss.spef _ff.spef): $(HANDOFF)/%: $(VIEWS)/%
	mkdir -p $(@D) && cp $< $@

# The abstract and the timing models are also committed under views/, so their first line
# names how they are made.
$(HANDOFF)/$(DESIGN).lef: $(VIEWS)/$(DESIGN).lef
	mkdir -p $(@D) && { echo '# Generated by flow/views.tcl; rebuild with: make release_views'; cat $<; } > $@
$(HANDOFF)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.lib
	mkdir -p $(@D) && { echo '/* Generated by flow/views.tcl; rebuild with: make release_views */'; cat $<; } > $@

release_views: $(addprefix $(HANDOFF)/,$(RELEASED))
	mkdir -p views && cp $^ views/

$(HANDOFF)/$(DESIGN).%.sdc: $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/stamps/handoff_sdc
	mkdir -p $(HANDOFF)/logs
	MODE=$* $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF)/logs/sdc_$*.log

# TIMING AT THE PORTS
# The stem is mode_corner. A session writes the corner's worst paths and each port's
# slack, and the port report takes setup from SS and hold from FF.
$(HANDOFF)/$(DESIGN)_timing_%.rpt $(HANDOFF)/$(DESIGN)_ports_%.tsv: $(BUILD)/final.odb $(BUILD)/final.spef \
    $(BUILD)/stamps/handoff_timing
	mkdir -p $(HANDOFF)/logs
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/handoff_timing.tcl 2>&1 \
	  | tee $(HANDOFF)/logs/timing_$*.log
$(HANDOFF)/$(DESIGN)_ports_%.rpt: $(HANDOFF)/$(DESIGN)_ports_%_ss.tsv $(HANDOFF)/$(DESIGN)_ports_%_ff.tsv \
    $(BUILD)/stamps/handoff_ports
	python3 flow/handoff_ports.py $(wordlist 1,2,$^) $@

$(HANDOFF)/$(DESIGN)_clock.rpt: $(BUILD)/reports/final_clock.rpt
	mkdir -p $(@D) && cp $< $@
$(HANDOFF)/$(DESIGN)_ir_%.rpt: $(BUILD)/reports/ir_%.rpt
	mkdir -p $(@D) && cp $< $@
# The ir stage writes the power report beside the drop report.
$(HANDOFF)/$(DESIGN)_power_%.rpt: $(BUILD)/reports/ir_%.rpt
	mkdir -p $(@D) && cp $(BUILD)/reports/power_$*.rpt $@

# SIGN-OFF
# The full run, then the project's own checks on the final layout. Every step runs even
# after a failure, and the target fails if any did. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv. The sign-off reads only the released views of the hand-off, so with
# make -j the hand-off and the drop analysis run beside it.
SIGNOFF_FLAGS ?=
signoff: signoff_checks handoff ir
signoff_checks: $(BUILD)/final.odb $(BUILD)/final.gds views $(addprefix $(HANDOFF)/,$(RELEASED)) \
    $(BUILD)/reports/final_clock.rpt
	failed=""; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN) || failed="$$failed signoff"; \
	python3 flow/slvt_share.py $(BUILD)/final.odb || failed="$$failed slvt_share"; \
	$(ODB_PY) flow/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/final.odb || failed="$$failed check_floorplan"; \
	DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef $(OPENROAD) flow/check_scan_enable.tcl || failed="$$failed scan_enable"; \
	sh tests/xprop/run.sh || failed="$$failed xprop"; \
	sh tests/scan/run.sh $(BUILD)/final.odb || failed="$$failed scan"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

$(BUILD)/reports/final_clock.rpt: $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/stamps/clock_report
	DATABASE=$< SPEF=$(BUILD)/final.spef $(OPENROAD) flow/clock_report.tcl | tee $@

# PICTURES
# The routing heat map exists only in a GUI session, which runs without a display here.
pictures: $(BUILD)/reports/9_grt_congestion.png $(BUILD)/reports/final_layout.png $(BUILD)/reports/final_units.png
$(BUILD)/reports/9_grt_congestion.png: $(BUILD)/9_grt.odb flow/congestion.tcl flow/congestion_png.py
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(NUM_THREADS) flow/congestion.tcl $(LOG)
	python3 flow/congestion_png.py $(BUILD)/reports/9_grt_congestion.csv $@
$(BUILD)/reports/final_layout.png: $(BUILD)/final.def flow/layout_png.py
	python3 flow/layout_png.py $< $@
$(BUILD)/reports/final_units.png: $(BUILD)/final.odb flow/unit_png.py
	$(ODB_PY) flow/unit_png.py $< $@ $(LOG)

# CHECKS
check: $(BUILD)/6_stitch.odb
	$(ODB_PY) flow/check_floorplan.py $(BUILD)/2_floorplan.odb $<
	DATABASE=$< $(OPENROAD) flow/check_scan_enable.tcl

clean:
	rm -rf $(BUILD)

include flow/ci.mk
