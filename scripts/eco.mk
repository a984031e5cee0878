# ============================================================================
# eco.mk
# Metal-only ECO on the release 1.1 layout
# ============================================================================

# The frozen RTL and the flow build release 1.1's layout in $(FLOW) as they
# always have. The ECO's RTL and test changes are the patches in eco/,
# applied to a copy, and the ECO stage rewires spare cells of that layout.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SRC     := $(FLOW)/eco_src
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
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
ECO_RUN      = ECO_BASE=$(FLOW)/final ECO_PATCH=$(ECO_DIR)/patch.tcl $(PNR_RUN)

.PHONY: eco eco-sources eco-timing eco-checks eco-signoff

eco: $(ECO_DIR)/$(TOP).gds $(ECO_DIR)/$(TOP).v $(ECO_DIR)/spares_used.txt eco-timing

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
eco-sources: $(ECO_SRC)/stamp

ECO_SCRIPTS := scripts/bist_tb.sv scripts/reset_known_tb.sv

$(ECO_SRC)/stamp: $(ECO_PATCHES) $(RTL) $(wildcard tb/*.sv) $(ECO_SCRIPTS)
	test -n "$(ECO_PATCHES)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/scripts
	cp -r rtl tb $(ECO_SRC)/
	cp $(ECO_SCRIPTS) $(ECO_SRC)/scripts/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(ECO_RTL): $(ECO_SRC)/stamp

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
# The patch itself is found on the routed release 1.1 netlist, whose net
# names the ECO stage uses, and the two lists of registers must agree.
$(ECO_DIR)/inputs.sha: flow/eco_metal.tcl $(LIBRARIES) scripts/eco_diff.py $(ECO_SYNTH) $(FLOW)/synth/$(TOP).v \
                       $(FLOW)/final/$(TOP).def $(FLOW)/final/$(TOP).odb $(FLOW)/final/$(TOP).v

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/inputs.sha
	python3 scripts/eco_diff.py $(ECO_LIBERTY) $(ECO_HOLD) --base $(FLOW)/synth/$(TOP).v \
	    --revised $(ECO_SYNTH) > $(ECO_DIR)/diff_synth.txt
	python3 scripts/eco_diff.py $(ECO_LIBERTY) $(ECO_HOLD) --base $(FLOW)/final/$(TOP).v \
	    --revised $(ECO_SYNTH) --patch $@.new > $(ECO_DIR)/diff_layout.txt
	grep -o '^differs: [^ ]*' $(ECO_DIR)/diff_synth.txt > $(ECO_DIR)/differs_synth.txt
	grep -o '^differs: [^ ]*' $(ECO_DIR)/diff_layout.txt > $(ECO_DIR)/differs_layout.txt
	cmp $(ECO_DIR)/differs_synth.txt $(ECO_DIR)/differs_layout.txt
	mv $@.new $@

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# The patched nets are routed in a scratch copy read from the DEF, and their
# wiring is then copied into the release 1.1 database. Where the route does
# not close at one pair of spares, the next try takes other ones.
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
	ECO_PHASE=timing ECO_TIMED=$(FLOW)/final/$(TOP).odb ECO_LABEL=base $(ECO_RUN) \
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

# Every layer of release 1.1's GDS against the ECO's
eco-layers: $(ECO_DIR)/layers.txt

$(ECO_DIR)/layers.txt: $(FLOW)/final/$(TOP).gds $(ECO_DIR)/$(TOP).gds scripts/gds_layers.py
	python3 scripts/gds_layers.py $(FLOW)/final/$(TOP).gds $(ECO_DIR)/$(TOP).gds > $@.new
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
	signoff run $(ECO_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco-checks eco-layers || status=1; \
	exit $$status
