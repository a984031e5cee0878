# ============================================================================
# eco.mk
# Metal-only ECO on the current release's layout
# ============================================================================

# The RTL and the flow build the current release's layout in $(FLOW). A
# metal-only change on it is a set of patches in eco/, applied to a copy of
# the sources, and the ECO stage rewires spare cells of that layout. With no
# patch in eco/ there is no ECO, and make signoff signs off the layout itself.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE    := $(FLOW)/final
ECO_SRC     := $(FLOW)/eco_src
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_DESIGN  := $(ECO_SRC)/design.json
ECO_SYNTH   := $(FLOW)/eco_synth/$(TOP).v
ECO_DIR     := $(FLOW)/eco_metal
ECO_SIGNOFF := signoff/$(TOP)_eco.toml
ECO_CHECKS  := build/checks_eco
ECO_LIBERTY := $(foreach file,sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                   sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
                   sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib, \
                   --liberty $(KIT_REF)/$(file))
ECO_HOLD    := --hold scan_en=0 --hold test_mode=0
ECO_RUN      = ECO_BASE=$(ECO_BASE) ECO_PATCH=$(ECO_DIR)/patch.tcl $(PNR_RUN)

.PHONY: eco eco-layout eco-sources eco-timing eco-checks eco-signoff eco-layers eco-ci eco-trial

eco: eco-layout $(ECO_DIR)/$(TOP).gds

eco-layout: $(ECO_DIR)/$(TOP).def $(ECO_DIR)/$(TOP).v $(ECO_DIR)/spares_used.txt eco-timing

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The design file of the copy is design.json with its RTL and bench files
# taken from the copy, so that it follows the release's own.
eco-sources: $(ECO_SRC)/stamp

ECO_SCRIPTS := scripts/bist_tb.sv scripts/reset_known_tb.sv

$(ECO_SRC)/stamp: $(ECO_PATCHES) $(RTL) $(wildcard tb/*.sv) $(ECO_SCRIPTS) design.json
	@test -n "$(ECO_PATCHES)" || { echo "eco/ holds no patch, so there is no ECO to make"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/scripts
	cp -r rtl tb $(ECO_SRC)/
	cp $(ECO_SCRIPTS) $(ECO_SRC)/scripts/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -E 's#"(rtl|tb)/#"$(ECO_SRC)/\1/#' design.json > $(ECO_DESIGN)
	touch $@

$(ECO_RTL) $(ECO_DESIGN): $(ECO_SRC)/stamp

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
$(FLOW)/eco_synth/inputs.sha: $(ECO_RTL) $(SDC) tools/synth.tcl

$(ECO_SYNTH): $(FLOW)/eco_synth/inputs.sha
	rm -rf $(FLOW)/eco_synth/stages
	$(SYNTH_RUN) $(FLOW)/eco_synth constraints/func.sdc $(ECO_RTL) > $(FLOW)/eco_synth/log.txt 2>&1

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# The two synthesized netlists give the registers whose next state changed.
# The patch itself is found on the base's routed netlist, whose net names
# the ECO stage uses, and the two lists of registers must agree.
$(ECO_DIR)/inputs.sha: flow/eco_metal.tcl $(LIBRARIES) scripts/eco_diff.py $(ECO_SYNTH) $(FLOW)/synth/$(TOP).v \
                       $(ECO_BASE)/$(TOP).def $(ECO_BASE)/$(TOP).odb $(ECO_BASE)/$(TOP).v

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/inputs.sha
	python3 scripts/eco_diff.py $(ECO_LIBERTY) $(ECO_HOLD) --base $(FLOW)/synth/$(TOP).v \
	    --revised $(ECO_SYNTH) > $(ECO_DIR)/diff_synth.txt
	python3 scripts/eco_diff.py $(ECO_LIBERTY) $(ECO_HOLD) --base $(ECO_BASE)/$(TOP).v \
	    --revised $(ECO_SYNTH) --patch $@.new > $(ECO_DIR)/diff_layout.txt
	grep -o '^differs: [^ ]*' $(ECO_DIR)/diff_synth.txt > $(ECO_DIR)/differs_synth.txt
	grep -o '^differs: [^ ]*' $(ECO_DIR)/diff_layout.txt > $(ECO_DIR)/differs_layout.txt
	cmp $(ECO_DIR)/differs_synth.txt $(ECO_DIR)/differs_layout.txt
	mv $@.new $@

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# The patched nets are routed in a scratch copy read from the DEF, and their
# wiring is then copied into the base database. Where the route does not
# close at one pair of spares, the next try takes other ones.
ECO_TRIES := 0 1 2 3 4 5

$(ECO_DIR)/wires.tcl: $(ECO_DIR)/patch.tcl
	rm -f $@
	for try in $(ECO_TRIES); do \
	    ECO_PHASE=route ECO_TRY=$$try $(ECO_RUN) -log $(ECO_DIR)/route_log_$$try.txt flow/eco_metal.tcl > /dev/null && break; \
	done; \
	test -f $@

$(ECO_DIR)/$(TOP).def: $(ECO_DIR)/wires.tcl
	ECO_PHASE=apply $(ECO_RUN) -log $(ECO_DIR)/apply_log.txt flow/eco_metal.tcl > /dev/null

$(ECO_DIR)/$(TOP).odb $(ECO_DIR)/$(TOP).v: $(ECO_DIR)/$(TOP).def

# Setup and hold of the patched paths, before and after
eco-timing: $(ECO_DIR)/timing_base.txt $(ECO_DIR)/timing_eco.txt

$(ECO_DIR)/timing_base.txt: $(ECO_DIR)/patch.tcl $(TIMED)
	ECO_PHASE=timing ECO_TIMED=$(ECO_BASE)/$(TOP).odb ECO_LABEL=base $(ECO_RUN) \
	    -log $(ECO_DIR)/timing_base_log.txt flow/eco_metal.tcl > /dev/null

$(ECO_DIR)/timing_eco.txt: $(ECO_DIR)/$(TOP).odb $(TIMED)
	ECO_PHASE=timing ECO_TIMED=$(ECO_DIR)/$(TOP).odb ECO_LABEL=eco $(ECO_RUN) \
	    -log $(ECO_DIR)/timing_eco_log.txt flow/eco_metal.tcl > /dev/null

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# As for the flow's own final database: the DEF with its metal fill is
# streamed with the cell layouts, and the seal ring goes round the die.
$(ECO_DIR)/seal_ring.gds: $(ECO_DIR)/$(TOP).def
	side=$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit; exit}' $<); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_TECH) klayout -n sg13g2 -zz -r $(KIT_TECH)/tech/scripts/sealring.py \
	    -rd width=$$side -rd height=$$side -rd output=$(abspath $@) > $(ECO_DIR)/seal_ring.log 2>&1

$(ECO_DIR)/$(TOP).gds: $(ECO_DIR)/$(TOP).def $(ECO_DIR)/seal_ring.gds scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd design=$< -rd out=$@ -rd tech=$(PLATFORM)/sg13g2.lyt \
	    -rd lefs=$(GDS_LEFS) -rd layouts=$(GDS_LAYOUTS) -rd seal=$(ECO_DIR)/seal_ring.gds \
	    > $(ECO_DIR)/merge.log 2>&1

# ----------------------------------------------------------------------------
# Spares in use and mask layers
# ----------------------------------------------------------------------------
$(ECO_DIR)/spares_used.txt: $(ECO_DIR)/$(TOP).def
	awk '$$2 ~ /^spare_/ {print $$2}' $(ECO_DIR)/changes.txt | sort -u > $@
	test -s $@

# Every layer of the base's GDS against the ECO's
eco-layers: $(ECO_DIR)/layers.txt

$(ECO_DIR)/layers.txt: $(ECO_BASE)/$(TOP).gds $(ECO_DIR)/$(TOP).gds scripts/gds_layers.py
	python3 scripts/gds_layers.py $(ECO_BASE)/$(TOP).gds $(ECO_DIR)/$(TOP).gds > $@.new
	mv $@.new $@
	tail -2 $@

# ----------------------------------------------------------------------------
# Sign-off and own checks of the ECO
# ----------------------------------------------------------------------------
# The own checks run on the ECO's netlist and database, with the BIST bench
# of the patched sources and the spares that the ECO took.
eco-checks: $(ECO_DIR)/$(TOP).v $(ECO_DIR)/spares_used.txt $(ECO_SRC)/stamp
	$(MAKE) -k checks CHECKS=$(ECO_CHECKS) CHECK_STAGE=eco_metal CHECK_USED=$(ECO_DIR)/spares_used.txt \
	    BIST_BENCH=$(ECO_SRC)/scripts/bist_tb.sv RESET_BENCH=$(ECO_SRC)/scripts/reset_known_tb.sv \
	    CHECK_RTL="$(ECO_RTL)"

eco-signoff: eco $(call chain_view,eco_metal)
	status=0; \
	signoff run $(ECO_SIGNOFF) -D flow=$(FLOW) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco-checks eco-layers || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# The design file and the bench of the patched sources, while eco/ holds a
# patch
eco-ci:
ifeq ($(ECO_PATCHES),)
	@echo "eco/ holds no patch, so there are no patched sources to check"
else
	$(MAKE) eco-sources
	signoff run $(ECO_SIGNOFF) -D flow=$(FLOW) --only design,bench --out build/signoff/$(TOP)_eco_sources
endif

# ----------------------------------------------------------------------------
# Trial on a copy of the base
# ----------------------------------------------------------------------------
# A trial patch, kept out of eco/, goes through the ECO stage and the frozen
# check in a flow folder of its own. That folder starts from copies of the
# base's synthesized netlist and final database, which make takes as old
# files, so that no stage of the flow runs again there. The default patches
# are written for release 2.0's base and run at its commit, 96584da.
ECO_TRIAL      ?= tests/cases/eco_trial_idcode_v3_rtl.patch tests/cases/eco_trial_idcode_v3_tests.patch
ECO_TRIAL_FROM ?= $(FLOW)
ECO_TRIAL_FLOW ?= build/eco_trial
ECO_TRIAL_BASE := synth/$(TOP).v final/$(TOP).def final/$(TOP).odb final/$(TOP).v

eco-trial:
	@test "$(abspath $(ECO_TRIAL_FLOW))" != "$(abspath $(ECO_TRIAL_FROM))" || \
	    { echo "ECO_TRIAL_FLOW must not be the folder of the base"; exit 1; }
	rm -rf $(ECO_TRIAL_FLOW)
	for file in $(ECO_TRIAL_BASE); do \
	    mkdir -p $(ECO_TRIAL_FLOW)/$$(dirname $$file) && cp $(ECO_TRIAL_FROM)/$$file $(ECO_TRIAL_FLOW)/$$file || exit 1; \
	done
	$(MAKE) eco-layout FLOW=$(ECO_TRIAL_FLOW) ECO_PATCHES="$(ECO_TRIAL)" $(addprefix -o $(ECO_TRIAL_FLOW)/,$(ECO_TRIAL_BASE))
	tail -n +2 $(ECO_TRIAL_FLOW)/eco_metal/changes.txt
	signoff run $(ECO_SIGNOFF) -D flow=$(ECO_TRIAL_FLOW) -j $(THREADS) --only frozen --out $(ECO_TRIAL_FLOW)/signoff
	python3 -c 'import json, sys; check = json.load(open(sys.argv[1]))["checks"]["frozen"]; \
	    print("frozen figures:", ", ".join("%s %s" % (name, figure["value"]) for name, figure in check["figures"].items()))' \
	    $(ECO_TRIAL_FLOW)/signoff/report.json
