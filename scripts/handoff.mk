# ============================================================================
# handoff.mk
# Hand-off views of the final database and their checks
# ============================================================================

# The hand-off is the final database of the release, or the metal-only ECO
# on it (stage eco_metal) while eco/ holds a patch. HANDOFF_STAGE=final
# writes and checks the base's views in a folder of their own.
HANDOFF_STAGE ?= $(if $(wildcard eco/*.patch),eco_metal,final)
ifeq ($(filter $(HANDOFF_STAGE),eco_metal final),)
$(error HANDOFF_STAGE must be eco_metal or final)
endif
export HANDOFF_STAGE
HANDOFF_RELEASE := $(if $(filter eco_metal,$(HANDOFF_STAGE)),2.1 with the metal-only ECO of eco/,2.1)

HANDOFF       := $(FLOW)/handoff/$(HANDOFF_STAGE)
HANDOFF_LOG   := $(FLOW)/handoff_logs/$(HANDOFF_STAGE)
HANDOFF_CHECK := $(FLOW)/handoff_check/$(HANDOFF_STAGE)
FINAL         := $(FLOW)/$(HANDOFF_STAGE)/$(TOP)
CORNERS       := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SHARED_SDC    := $(filter-out $(MODES:%=constraints/%.sdc),$(SDC))

# RC corner of the parasitics at each timing corner
rc_corner_name = $(if $(findstring slow,$(1)),MAX,$(if $(findstring fast,$(1)),MIN,NOM))

LIBERTY_VIEWS := $(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP).$(corner).lib)
SPEF_VIEWS    := $(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP).$(corner).spef)
SDC_VIEWS     := $(foreach mode,$(MODES),$(HANDOFF)/$(TOP).$(mode).sdc)
CHAIN_VIEW    := $(HANDOFF)/$(TOP).scan_chains.txt
BSDL_VIEW     := $(HANDOFF)/$(TOP).bsd
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).pg.v $(HANDOFF)/$(TOP).lef \
                 $(LIBERTY_VIEWS) $(SPEF_VIEWS) $(SDC_VIEWS) $(CHAIN_VIEW) $(BSDL_VIEW)

handoff: $(HANDOFF)/MANIFEST.txt

scan-chains: $(CHAIN_VIEW)

# The scan chains of each release, for its own checks
chain_view = $(FLOW)/handoff/$(1)/$(TOP).scan_chains.txt

# ----------------------------------------------------------------------------
# Layout and netlists
# ----------------------------------------------------------------------------
$(HANDOFF)/$(TOP).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(FINAL).v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).pg.v: $(FINAL).odb flow/handoff_netlist.tcl flow/handoff_stage.tcl flow/settings.tcl
	@mkdir -p $(@D) $(HANDOFF_LOG)
	VIEW=$@ $(PNR_RUN) -log $(HANDOFF_LOG)/netlist.txt flow/handoff_netlist.tcl > /dev/null

$(HANDOFF)/$(TOP).lef: $(FINAL).odb flow/handoff_lef.tcl flow/handoff_stage.tcl flow/settings.tcl
	@mkdir -p $(@D) $(HANDOFF_LOG)
	VIEW=$@ $(PNR_RUN) -log $(HANDOFF_LOG)/lef.txt flow/handoff_lef.tcl > /dev/null

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# One extraction, in OpenROAD on the final DEF, writes all three corners.
$(SPEF_VIEWS) &: $(FINAL).def flow/handoff_spef.tcl flow/handoff_stage.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_LOG)
	$(foreach corner,$(CORNERS),SPEF_$(call rc_corner_name,$(corner))=$(HANDOFF)/$(TOP).$(corner).spef) \
	    $(OPENROAD_RUN) flow/handoff_spef.tcl > $(HANDOFF_LOG)/spef.txt 2>&1

$(LIBERTY_VIEWS): $(HANDOFF)/$(TOP).%.lib: $(HANDOFF)/$(TOP).%.spef $(FINAL).odb \
                  flow/handoff_liberty.tcl flow/handoff_corner.tcl flow/handoff_stage.tcl flow/settings.tcl \
                  constraints/func.sdc $(SHARED_SDC)
	@mkdir -p $(@D) $(HANDOFF_LOG)
	CORNER=$* SPEF=$< VIEW=$@ \
	    $(PNR_RUN) -log $(HANDOFF_LOG)/liberty_$*.txt flow/handoff_liberty.tcl > /dev/null

# The constraints hold at every corner. The slow corner's libraries are read
# for the cells that they name.
$(SDC_VIEWS): $(HANDOFF)/$(TOP).%.sdc: constraints/%.sdc $(SHARED_SDC) $(FINAL).odb flow/handoff_sdc.tcl \
              flow/handoff_corner.tcl flow/handoff_stage.tcl flow/settings.tcl
	@mkdir -p $(@D) $(HANDOFF_LOG)
	CORNER=$(firstword $(CORNERS)) MODE=$* VIEW=$@ \
	    $(PNR_RUN) -log $(HANDOFF_LOG)/sdc_$*.txt flow/handoff_sdc.tcl > /dev/null

# ----------------------------------------------------------------------------
# Scan chain definition
# ----------------------------------------------------------------------------
# Traced from the final database in shift mode, and read by the scan shift
# simulation as well.
$(FLOW)/handoff/%/$(TOP).scan_chains.txt: $(FLOW)/%/$(TOP).odb flow/handoff_chains.tcl flow/handoff_corner.tcl \
                                          flow/handoff_stage.tcl flow/settings.tcl constraints/shift.sdc $(SHARED_SDC)
	@mkdir -p $(@D) $(FLOW)/handoff_logs/$*
	HANDOFF_STAGE=$* VIEW=$@ $(PNR_RUN) -log $(FLOW)/handoff_logs/$*/chains.txt flow/handoff_chains.tcl > /dev/null

# ----------------------------------------------------------------------------
# BSDL description
# ----------------------------------------------------------------------------
# Generated from the pin list by make bsdl (scripts/boundary.mk)
$(BSDL_VIEW): $(FLOW)/bsdl/$(TOP).bsd
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS)
	{ \
	    commit=$$(git rev-parse HEAD 2>/dev/null || echo "no git checkout"); \
	    if [ -n "$$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then commit=$$commit-dirty; fi; \
	    echo "Hand-off views of $(TOP), written by make handoff from the database below"; \
	    echo; \
	    printf '%-10s %s\n' commit "$$commit"; \
	    printf '%-10s %s\n' release "$(HANDOFF_RELEASE)"; \
	    printf '%-10s %s\n' database "$(abspath $(FINAL)).odb, stage $(HANDOFF_STAGE)"; \
	    printf '%-10s %s\n' written "$$(date -u -r $(FINAL).odb '+%Y-%m-%d %H:%M UTC') (database)"; \
	    printf '%-10s %s\n' written "$$(date -u '+%Y-%m-%d %H:%M UTC') (views)"; \
	    echo; \
	    view() { printf '%-40s %s  %s\n' "$$1" "$$(sha256sum < $(HANDOFF)/$$1 | cut -c1-64)" "$$2"; }; \
	    view $(TOP).gds "layout with metal fill and seal ring (GDSII)"; \
	    view $(TOP).v "netlist without supply pins or filler cells"; \
	    view $(TOP).pg.v "netlist with supply pins, without filler cells"; \
	    view $(TOP).lef "abstract: die outline, pad pins, obstructions"; \
	    for corner in $(CORNERS); do \
	        view $(TOP).$$corner.lib "timing model at $$corner, functional mode, on its own SPEF"; \
	    done; \
	    view $(TOP).slow_1p08V_125C.spef "parasitics at RC max: nominal rules, capacitance x 1.12"; \
	    view $(TOP).typ_1p20V_25C.spef "parasitics at RC nominal"; \
	    view $(TOP).fast_1p32V_m40C.spef "parasitics at RC min: nominal rules, capacitance x 0.88"; \
	    for mode in $(MODES); do \
	        view $(TOP).$$mode.sdc "constraints of $$mode mode, flat, propagated clocks"; \
	    done; \
	    view $(TOP).scan_chains.txt "scan chains, in the format of the interface specification"; \
	    view $(TOP).bsd "BSDL description of the boundary-scan register and the TAP"; \
	    echo; \
	    echo "The kit's extraction rules from its reference extractor hold one RC model, the"; \
	    echo "nominal one. RC max and RC min are that model with its capacitance scaled by 1.12"; \
	    echo "and 0.88 (the SPEF's capacitance unit), as sign-off times the slow and fast"; \
	    echo "corners. Resistance is nominal in all three, with the kit's via resistances. The"; \
	    echo "32 nets from the pads' bond pins to the ports carry no parasitics."; \
	    echo; \
	    echo "The TAP's instructions and registers are given in the interface specification,"; \
	    echo "section Test access port."; \
	} > $@

# ----------------------------------------------------------------------------
# Checks of the views against the final database
# ----------------------------------------------------------------------------
# Each check runs once on the view and once, in handoff-check-case, on a bad
# copy of it under tests/cases, which it must fail.

# A model arc may differ from the timing of the database by 20 ps, twice
# what interpolation in its tables left on the R17 layout.
HANDOFF_TOLERANCE := 0.02

handoff-check: handoff-check-lef handoff-check-liberty handoff-check-sdc handoff-check-bsdl

# The description is parsed, and the EXTEST run takes the register's length,
# cell order, opcodes and IDCODE from it on the hand-off netlist.
handoff-check-bsdl: $(BSDL_VIEW) $(HANDOFF)/$(TOP).v scripts/bsdl.py scripts/boundary_tb.sv
	@mkdir -p $(HANDOFF_CHECK)
	status=0; \
	python3 scripts/bsdl.py params $(BSDL_VIEW) $(HANDOFF_CHECK)/bsdl_params.txt || status=1; \
	if [ $$status -eq 0 ]; then \
	    $(SIM_RUN) $(HANDOFF_CHECK)/bsdl.txt boundary_tb $(HANDOFF)/$(TOP).v scripts/boundary_tb.sv \
	        +params=$(HANDOFF_CHECK)/bsdl_params.txt > /dev/null || status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "PASS bsdl: description parsed, EXTEST on the hand-off netlist"; \
	else echo "FAIL bsdl: see $(HANDOFF_CHECK)/bsdl.txt"; fi; \
	exit $$status

handoff-check-lef: $(HANDOFF)/$(TOP).lef $(FINAL).odb
	@mkdir -p $(HANDOFF_CHECK)
	CHECKED=$< $(PNR_RUN) -log $(HANDOFF_CHECK)/lef.txt scripts/handoff_check_lef.tcl > /dev/null; \
	status=$$?; grep -E '^(PASS|FAIL)' $(HANDOFF_CHECK)/lef.txt; exit $$status

handoff-check-liberty: $(LIBERTY_VIEWS) $(SPEF_VIEWS)
	@mkdir -p $(HANDOFF_CHECK)
	status=0; \
	for corner in $(CORNERS); do \
	    log=$(HANDOFF_CHECK)/liberty_$$corner.txt; \
	    CORNER=$$corner CHECKED=$(HANDOFF)/$(TOP).$$corner.lib SPEF=$(HANDOFF)/$(TOP).$$corner.spef \
	    TOLERANCE=$(HANDOFF_TOLERANCE) $(PNR_RUN) -log $$log scripts/handoff_check_liberty.tcl > /dev/null || status=1; \
	    grep -E '^(PASS|FAIL)' $$log; \
	done; \
	exit $$status

handoff-check-sdc: $(SDC_VIEWS)
	@mkdir -p $(HANDOFF_CHECK)
	status=0; \
	for mode in $(MODES); do \
	    log=$(HANDOFF_CHECK)/sdc_$$mode.txt; \
	    CORNER=$(firstword $(CORNERS)) MODE=$$mode CHECKED=$(HANDOFF)/$(TOP).$$mode.sdc \
	    $(PNR_RUN) -log $$log scripts/handoff_check_sdc.tcl > /dev/null || status=1; \
	    grep -E '^(PASS|FAIL)' $$log; \
	    if grep -q 'WARNING STA-' $$log; then grep 'WARNING STA-' $$log | sed 's/^/FAIL /'; status=1; fi; \
	done; \
	exit $$status

# A check passes its bad case only by failing it, on the line named:
# $(call handoff_case,NAME,SCRIPT,LINE,SETTINGS)
define handoff_case
	if $(4) $(PNR_RUN) -log $(HANDOFF_CHECK)/case/$(1).txt $(2) > /dev/null; then \
	    echo "$(1): the check passed its bad case"; exit 1; \
	elif grep -q '$(3)' $(HANDOFF_CHECK)/case/$(1).txt; then \
	    grep '^FAIL' $(HANDOFF_CHECK)/case/$(1).txt; echo "$(1): the check failed its bad case, as it must"; \
	else \
	    echo "$(1): the check failed, but not on the bad case: see $(HANDOFF_CHECK)/case/$(1).txt"; exit 1; \
	fi
endef

handoff-check-case: $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).slow_1p08V_125C.lib \
                    $(HANDOFF)/$(TOP).slow_1p08V_125C.spef $(HANDOFF)/$(TOP).func.sdc
	mkdir -p $(HANDOFF_CHECK)/case
	awk -f tests/cases/handoff_lef_moved_pin.awk $(HANDOFF)/$(TOP).lef > $(HANDOFF_CHECK)/case/moved_pin.lef
	$(call handoff_case,lef_moved_pin,scripts/handoff_check_lef.tcl,^FAIL pin tdi ,\
	    CHECKED=$(HANDOFF_CHECK)/case/moved_pin.lef)
	awk -f tests/cases/handoff_liberty_arc.awk $(HANDOFF)/$(TOP).slow_1p08V_125C.lib \
	    > $(HANDOFF_CHECK)/case/altered_arc.lib
	$(call handoff_case,liberty_altered_arc,scripts/handoff_check_liberty.tcl,^FAIL setup_rising smp_data\[3\] ,\
	    CORNER=slow_1p08V_125C CHECKED=$(HANDOFF_CHECK)/case/altered_arc.lib \
	    SPEF=$(HANDOFF)/$(TOP).slow_1p08V_125C.spef TOLERANCE=$(HANDOFF_TOLERANCE))
	sed -f tests/cases/handoff_sdc_missing_port.sed $(HANDOFF)/$(TOP).func.sdc \
	    > $(HANDOFF_CHECK)/case/missing_port.sdc
	$(call handoff_case,sdc_missing_port,scripts/handoff_check_sdc.tcl,^FAIL unmatched ,\
	    CORNER=slow_1p08V_125C MODE=func CHECKED=$(HANDOFF_CHECK)/case/missing_port.sdc)
