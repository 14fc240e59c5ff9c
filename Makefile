DESIGN      = urbino_fpu
NUM_THREADS = 8
BUILD      ?= build/$(DESIGN)
RTL        ?= $(sort $(wildcard rtl/*.sv))
ABC_DELAY  ?= 900

export FLOW_HOME ?= /opt/orfs/flow
export BUILD RTL ABC_DELAY NUM_THREADS

SHELL       = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn scan place stitch dpl repair check clean FORCE

OPENROAD = openroad -exit -no_splash -threads $(NUM_THREADS)
ODB_PY   = openroad -python -exit -threads $(NUM_THREADS)
LOGS     = $(BUILD)/logs
LOG      = 2>&1 | tee $(LOGS)/$(basename $(notdir $@)).log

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

# CHECKS
check: $(BUILD)/6_stitch.odb
	$(ODB_PY) flow/check_floorplan.py $(BUILD)/2_floorplan.odb $<

clean:
	rm -rf $(BUILD)

include flow/ci.mk
