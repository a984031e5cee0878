# ============================================================================
# Makefile
# Synthesis, layout stages and checks of alnwick_demod
# ============================================================================

include tools/tools.mk

TOP       := alnwick_demod
FLOW      ?= build/flow
SIGNOFF   := signoff/$(TOP).toml
RTL       := rtl/demod_pkg.sv $(filter-out rtl/demod_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC       := $(sort $(wildcard constraints/*.sdc))
MODES     := func shift capture bist extest
LIBRARIES := flow/settings.tcl flow/libraries.tcl
TIMED     := flow/timing.tcl flow/corners.tcl flow/report.tcl $(SDC)

export PDK_ROOT  ?= /opt/pdk
export FLOW_DIR  := $(FLOW)
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all synth floorplan place cts route final scan-chains handoff signoff check-route-layers placement-picture ci-flow ci-flow-case equivalence early check-floorplan \
        check-floorplan-case cell-counts power-sources picture ci clean FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds their hashes and is rewritten only when one of them differs.
$(FLOW)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(FLOW)/synth/$(TOP).v

$(FLOW)/synth/inputs.sha: $(RTL) $(SDC) tools/synth.tcl

$(FLOW)/synth/$(TOP).v: $(FLOW)/synth/inputs.sha
	rm -rf $(FLOW)/synth/stages
	$(SYNTH_RUN) $(FLOW)/synth constraints/func.sdc $(RTL) > $(FLOW)/synth/log.txt 2>&1

# Cells by unit, from a second run that groups the cells into their modules
cell-counts: $(FLOW)/counts/units.txt

$(FLOW)/counts/inputs.sha: $(RTL) $(SDC) tools/synth.tcl

$(FLOW)/counts/units.txt: $(FLOW)/counts/inputs.sha scripts/unit_counts.py
	SYNTH_GROUPED=1 $(SYNTH_RUN) $(FLOW)/counts constraints/func.sdc $(RTL) > $(FLOW)/counts/log.txt 2>&1
	python3 scripts/unit_counts.py $(FLOW)/counts/grouped.v > $@

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own DEF and
# database under $(FLOW)/STAGE.
define stage
$(FLOW)/$(1)/inputs.sha: flow/$(1).tcl $(LIBRARIES) $(2) $(3)

$(FLOW)/$(1)/$(TOP).def: $(FLOW)/$(1)/inputs.sha
	NETLIST=$(FLOW)/synth/$(TOP).v $(PNR_RUN) -log $(FLOW)/$(1)/log.txt flow/$(1).tcl > /dev/null
endef

$(eval $(call stage,floorplan,$(FLOW)/synth/$(TOP).v))
$(eval $(call stage,macros,$(FLOW)/floorplan/$(TOP).def))
$(eval $(call stage,scan_swap,$(FLOW)/macros/$(TOP).def,flow/scan_clocks.tcl))
$(eval $(call stage,grid,$(FLOW)/scan_swap/$(TOP).def))
$(eval $(call stage,place,$(FLOW)/grid/$(TOP).def,flow/timing.tcl $(SDC)))
$(eval $(call stage,stitch,$(FLOW)/place/$(TOP).def,flow/scan_clocks.tcl flow/scan_order.tcl))
$(eval $(call stage,spares,$(FLOW)/stitch/$(TOP).def))
$(eval $(call stage,repair,$(FLOW)/spares/$(TOP).def,flow/timing.tcl flow/report.tcl $(SDC)))
$(eval $(call stage,cts,$(FLOW)/repair/$(TOP).def,flow/timing.tcl flow/report.tcl $(SDC)))
$(eval $(call stage,rescan,$(FLOW)/cts/$(TOP).def,flow/scan_clocks.tcl flow/scan_order.tcl flow/scan_enable.tcl))
$(eval $(call stage,cts_repair,$(FLOW)/rescan/$(TOP).def,$(TIMED)))
$(eval $(call stage,groute,$(FLOW)/cts_repair/$(TOP).def,$(TIMED)))
$(eval $(call stage,route,$(FLOW)/groute/$(TOP).def,$(TIMED)))
$(eval $(call stage,eco,$(FLOW)/route/$(TOP).def,$(TIMED)))
$(eval $(call stage,final,$(FLOW)/eco/$(TOP).def))

$(FLOW)/spares/spares.txt: $(FLOW)/spares/$(TOP).def

floorplan: $(FLOW)/grid/$(TOP).def
place: $(FLOW)/repair/$(TOP).def
cts: $(FLOW)/cts_repair/$(TOP).def
route: $(FLOW)/eco/$(TOP).def
final: $(FLOW)/final/$(TOP).gds $(FLOW)/final/$(TOP).v

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The DEF, with its metal fill, is streamed with the kit's layouts of the
# cells, pads and SRAMs, and the seal ring goes round the die.
KIT_TECH    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS    := $(PLATFORM)/lef/sg13g2_tech.lef,$(PLATFORM)/lef/sg13g2_stdcell.lef,$(PLATFORM)/lef/sg13g2_io.lef,$(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef,$(PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef,$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
GDS_LAYOUTS := $(PLATFORM)/gds/sg13g2_stdcell.gds,$(PLATFORM)/gds/sg13g2_io.gds,$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds,$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds,$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds

$(FLOW)/final/$(TOP).v $(FLOW)/final/$(TOP).odb: $(FLOW)/final/$(TOP).def

$(FLOW)/final/seal_ring.gds: $(FLOW)/final/$(TOP).def
	side=$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit; exit}' $<); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_TECH) klayout -n sg13g2 -zz -r $(KIT_TECH)/tech/scripts/sealring.py \
	    -rd width=$$side -rd height=$$side -rd output=$(abspath $@) > $(FLOW)/final/seal_ring.log 2>&1

$(FLOW)/final/$(TOP).gds: $(FLOW)/final/$(TOP).def $(FLOW)/final/seal_ring.gds scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd design=$< -rd out=$@ -rd tech=$(PLATFORM)/sg13g2.lyt \
	    -rd lefs=$(GDS_LEFS) -rd layouts=$(GDS_LAYOUTS) -rd seal=$(FLOW)/final/seal_ring.gds \
	    > $(FLOW)/final/merge.log 2>&1

# No signal or clock wire of the router may lie above Metal5. The chip's
# ports sit on the pads' TopMetal2 bond pins, which the DEF holds under PINS,
# so only the routed nets are read.
check-route-layers: $(FLOW)/final/$(TOP).def
	awk '/^NETS/ {inside = 1} /^END NETS/ {inside = 0} inside && /TopMetal/ {count++} \
	    END {print count + 0 " signal wire segments above Metal5"; exit (count > 0)}' $<

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
.PHONY: signoff-base handoff scan-chains handoff-check handoff-check-lef handoff-check-liberty handoff-check-sdc handoff-check-bsdl \
        handoff-check-case

include scripts/handoff.mk

# ----------------------------------------------------------------------------
# CI flow
# ----------------------------------------------------------------------------
# Through global placement and the scan stitch. Every mode's constraints must
# match the design and leave no endpoint unconstrained, the macros must be
# legal and every supply pin on a connected grid.
ci-flow: $(FLOW)/stitch/$(TOP).def $(FLOW)/stitch/$(TOP).v
	for mode in $(MODES); do \
	    log=$(FLOW)/stitch/check_$$mode.txt; \
	    MODE=$$mode $(PNR_RUN) -log $$log flow/check.tcl > /dev/null || { grep FAULT $$log; exit 1; }; \
	    if grep "WARNING STA-" $$log; then echo "$$mode: constraints name objects that match nothing"; exit 1; fi; \
	done

$(FLOW)/stitch/$(TOP).v: $(FLOW)/stitch/$(TOP).def

# The flow checks must fail on the broken case kept under tests/cases.
ci-flow-case: $(FLOW)/stitch/$(TOP).def
	log=$(FLOW)/stitch/check_case.txt; \
	if MODE=func CHECK_CASE=tests/cases/flow_broken.tcl $(PNR_RUN) -log $$log flow/check.tcl > /dev/null \
	    && ! grep -q "WARNING STA-" $$log; then \
	    echo "the flow checks passed a broken design"; exit 1; \
	else \
	    grep "FAULT\|WARNING STA-" $$log; echo "the flow checks failed the broken design, as they must"; \
	fi

# ----------------------------------------------------------------------------
# Equivalence of the stitched netlist with the RTL
# ----------------------------------------------------------------------------
equivalence: $(FLOW)/stitch/$(TOP).v
	$(EQUIV_RUN) $(FLOW)/equiv $(FLOW)/stitch/$(TOP).v $(FLOW)/synth/stages $(RTL)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
early: $(FLOW)/stitch/$(TOP).def
	signoff run $(SIGNOFF) --early $(FLOW)/stitch/$(TOP).def

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
check-floorplan: $(FLOW)/stitch/$(TOP).def
	CHECK_DEF=$(FLOW)/stitch/$(TOP).def openroad -exit -no_splash scripts/check_floorplan.tcl

# The check must fail on the bad case kept under tests/cases.
check-floorplan-case: $(FLOW)/stitch/$(TOP).def
	if CHECK_DEF=$(FLOW)/stitch/$(TOP).def CHECK_CASE=tests/cases/floorplan_broken.tcl \
	    openroad -exit -no_splash scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a broken floorplan"; exit 1; \
	else \
	    echo "check_floorplan failed the broken floorplan, as it must"; \
	fi

# Feed points of the core ring at the supply pads, for power.sources
power-sources: $(FLOW)/grid/$(TOP).def
	SOURCES_DEF=$< openroad -exit -no_splash scripts/power_sources.tcl | grep '^sources'

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
picture: doc/layout.png

doc/layout.png: $(FLOW)/final/$(TOP).def scripts/routed_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$(abspath $@) \
	    openroad -exit -no_splash scripts/routed_image.tcl > $(FLOW)/picture.log 2>&1

# Placement density of the repaired placement
placement-picture: $(FLOW)/repair/placement.png

$(FLOW)/repair/placement.png: $(FLOW)/repair/$(TOP).def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$(abspath $@) \
	    openroad -exit -no_splash scripts/layout_image.tcl > $(FLOW)/placement_picture.log 2>&1

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
ci:
	$(MAKE) check-cases
	$(MAKE) check-cases-case
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants
	$(MAKE) eco-ci
	$(MAKE) ci-flow
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-case
	$(MAKE) ci-flow-case
	$(MAKE) unit-tests-all
	$(MAKE) unit-tests-case
	$(MAKE) unit-tests-back_end-case
	$(MAKE) unit-tests-boundary_cells-case
	$(MAKE) bsdl-params
	$(MAKE) -j4 mutant-proofs
	$(MAKE) -j4 mutant-proofs-case

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# From a clean checkout: every stage to the final views, the sign-off
# command on them, then the project's own checks. While eco/ holds a patch,
# the metal-only ECO runs on those views and both are run on the ECO's layout
# instead (eco-signoff); signoff-base still signs off the layout below it. A
# failure of either is reported, and the own checks run even after the
# command has failed.
SIGNOFF_FLAGS ?=

signoff: $(if $(wildcard eco/*.patch),eco-signoff,signoff-base)

signoff-base: final $(call chain_view,final)
	status=0; \
	signoff run $(SIGNOFF) -D flow=$(FLOW) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW)

include scripts/checks.mk
include scripts/boundary.mk
include scripts/pictures.mk
include scripts/figures.mk
include scripts/memport.mk
include scripts/proofs.mk
include scripts/unit.mk
include scripts/cases.mk
include scripts/eco.mk
