# ============================================================================
# checks.mk
# Scan, reset, BIST and layout checks of the chip
# ============================================================================

CHECKS        ?= build/checks
CHECK_STAGE   ?= final
CHECK_NETLIST ?= $(FLOW)/$(CHECK_STAGE)/$(TOP).v
CHECK_DEF     ?= $(FLOW)/$(CHECK_STAGE)/$(TOP).def
CHECK_CHAINS  ?= $(call chain_view,$(CHECK_STAGE))
CHECK_SPEF    ?=
CHECK_SPARES  ?= $(FLOW)/spares/spares.txt
CHECK_USED    ?=
BIST_BENCH    ?= scripts/bist_tb.sv
RESET_BENCH   ?= scripts/reset_known_tb.sv
CHECK_RTL     ?= $(RTL)
CHECK_SOURCES ?= $(SIGNOFF)
SIM_RUN       ?= tools/simulate.sh
OPENROAD_RUN  ?= openroad -exit -no_splash -threads 4

# Sample buffers built into a netlist, one macro a channel
channels_in = grep -o 'g_channel\[[0-9]*\]\.u_smp_buffer\.u_ram\.u_macro ' $(1) | sort -u | wc -l

# Summary lines of a layout script's log
LAYOUT_LINES := '^(FIGURE|MISS|MISSING|chain [0-9]|scan wire|clock|tdo|bist|layout_figures|figures_|spare)'

.PHONY: checks checks-cases scan-shift scan-shift-case reset-known reset-known-netlist \
        reset-known-rtl reset-known-case bist bist-case layout-figures layout-figures-case \
        tdo-rising tdo-rising-case bist-ir bist-ir-case spare-report spare-report-case

checks: scan-shift reset-known bist layout-figures tdo-rising bist-ir spare-report

checks-cases: scan-shift-case reset-known-case bist-case layout-figures-case tdo-rising-case \
              bist-ir-case spare-report-case

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# The chain definition is the hand-off one, traced from the final database,
# so the shift is run on the final netlist.
scan-shift: $(CHECK_NETLIST) $(CHECK_CHAINS)
	$(SIM_RUN) $(CHECKS)/scan_shift/$(CHECK_STAGE).log scan_shift_tb \
	    $(CHECK_NETLIST) scripts/scan_shift_tb.sv +chains=$(CHECK_CHAINS)

# A definition that claims chain 3 one flop longer than built must fail.
scan-shift-case: $(CHECK_NETLIST) $(CHECK_CHAINS)
	mkdir -p $(CHECKS)/scan_shift
	awk -f tests/cases/scan_chain_long.awk $(CHECK_CHAINS) > $(CHECKS)/scan_shift/chains_long.txt
	if $(SIM_RUN) $(CHECKS)/scan_shift/case.log scan_shift_tb \
	    $(CHECK_NETLIST) scripts/scan_shift_tb.sv +chains=$(CHECKS)/scan_shift/chains_long.txt; then \
	    echo "scan shift passed a chain definition one flop too long"; exit 1; \
	elif grep -q '^chain 3 length [0-9]* FAIL' $(CHECKS)/scan_shift/case.log; then \
	    echo "scan shift failed the chain definition one flop too long, as it must"; \
	else \
	    echo "scan shift failed, but not on chain 3: see $(CHECKS)/scan_shift/case.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Control outputs known after reset
# ----------------------------------------------------------------------------
reset-known: reset-known-netlist reset-known-rtl

reset-known-netlist: $(CHECK_NETLIST)
	$(SIM_RUN) $(CHECKS)/reset_known/$(CHECK_STAGE).log reset_known_tb \
	    $(CHECK_NETLIST) $(RESET_BENCH)

reset-known-rtl: $(CHECK_RTL)
	$(SIM_RUN) $(CHECKS)/reset_known/rtl.log reset_known_tb $(CHECK_RTL) $(RESET_BENCH)

# A netlist whose irq pad has an open input must fail.
reset-known-case: $(CHECK_NETLIST)
	mkdir -p $(CHECKS)/reset_known
	sed -f tests/cases/reset_irq_open.sed $(CHECK_NETLIST) > $(CHECKS)/reset_known/irq_open.v
	if $(SIM_RUN) $(CHECKS)/reset_known/case.log reset_known_tb \
	    $(CHECKS)/reset_known/irq_open.v $(RESET_BENCH); then \
	    echo "reset check passed a netlist with an open irq pad"; exit 1; \
	elif grep -q '^output unknown .*irq' $(CHECKS)/reset_known/case.log; then \
	    echo "reset check failed the netlist with an open irq pad, as it must"; \
	else \
	    echo "reset check failed, but not on irq: see $(CHECKS)/reset_known/case.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Memory BIST through the TAP
# ----------------------------------------------------------------------------
bist: $(CHECK_NETLIST)
	channels=$$($(call channels_in,$(CHECK_NETLIST))); \
	$(SIM_RUN) $(CHECKS)/bist/$(CHECK_STAGE).log bist_tb \
	    $(CHECK_NETLIST) $(BIST_BENCH) +channels=$$channels

# A netlist with one BIST data bit of the context memory tied low must fail.
bist-case: $(CHECK_NETLIST)
	mkdir -p $(CHECKS)/bist
	sed -f tests/cases/bist_stuck_bit.sed $(CHECK_NETLIST) > $(CHECKS)/bist/stuck_bit.v
	channels=$$($(call channels_in,$(CHECK_NETLIST))); \
	if $(SIM_RUN) $(CHECKS)/bist/case.log bist_tb \
	    $(CHECKS)/bist/stuck_bit.v $(BIST_BENCH) +channels=$$channels; then \
	    echo "BIST check passed a context memory with a stuck data bit"; exit 1; \
	elif grep -q '^macro context_memory .* fail 1' $(CHECKS)/bist/case.log; then \
	    echo "BIST check failed the context memory with a stuck data bit, as it must"; \
	else \
	    echo "BIST check failed, but not on the context memory: see $(CHECKS)/bist/case.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------
layout-figures: $(CHECK_DEF)
	mkdir -p $(CHECKS)/figures
	FIGURES_DEF=$(CHECK_DEF) FIGURES_SPEF=$(CHECK_SPEF) FIGURES_DIR=$(CHECKS)/figures \
	    $(OPENROAD_RUN) scripts/layout_figures.tcl > $(CHECKS)/figures/$(CHECK_STAGE).log 2>&1; \
	status=$$?; grep -E $(LAYOUT_LINES) $(CHECKS)/figures/$(CHECK_STAGE).log; exit $$status

# A database with chain 0 opened at its first flop must fail.
layout-figures-case: $(CHECK_DEF)
	mkdir -p $(CHECKS)/figures
	if FIGURES_DEF=$(CHECK_DEF) FIGURES_CASE=tests/cases/figures_open_chain.tcl \
	    $(OPENROAD_RUN) scripts/layout_figures.tcl > $(CHECKS)/figures/case.log 2>&1; then \
	    echo "layout figures passed an open scan chain"; exit 1; \
	elif grep -q '^MISSING chain 0 ' $(CHECKS)/figures/case.log; then \
	    grep -E $(LAYOUT_LINES) $(CHECKS)/figures/case.log; \
	    echo "layout figures failed the open scan chain, as they must"; \
	else \
	    echo "layout figures failed, but not on the open chain: see $(CHECKS)/figures/case.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# TDO against the rising edge of TCK
# ----------------------------------------------------------------------------
tdo-rising: $(CHECK_DEF)
	mkdir -p $(CHECKS)/tdo
	TDO_OUT=$(CHECKS)/tdo TDO_DEF=$(CHECK_DEF) TDO_SPEF=$(CHECK_SPEF) \
	    $(OPENROAD_RUN) scripts/tdo_rising.tcl > $(CHECKS)/tdo/$(CHECK_STAGE).log 2>&1; \
	status=$$?; grep -E $(LAYOUT_LINES) $(CHECKS)/tdo/$(CHECK_STAGE).log; exit $$status

# A database whose TDO pad is cut off the TAP must fail.
tdo-rising-case: $(CHECK_DEF)
	mkdir -p $(CHECKS)/tdo
	if TDO_OUT=$(CHECKS)/tdo TDO_DEF=$(CHECK_DEF) TDO_CASE=tests/cases/tdo_open.tcl \
	    $(OPENROAD_RUN) scripts/tdo_rising.tcl > $(CHECKS)/tdo/case.log 2>&1; then \
	    echo "tdo figure passed a TDO pad cut off the TAP"; exit 1; \
	elif grep -q '^MISSING no timed path to tdo' $(CHECKS)/tdo/case.log; then \
	    grep -E $(LAYOUT_LINES) $(CHECKS)/tdo/case.log; \
	    echo "tdo figure failed the TDO pad cut off the TAP, as it must"; \
	else \
	    echo "tdo figure failed, but not on the cut pad: see $(CHECKS)/tdo/case.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# BIST power and static IR drop
# ----------------------------------------------------------------------------
# The activity comes from the BIST run on the netlist of the same stage as
# the database.
BIST_VCD := $(CHECKS)/bist_ir/$(CHECK_STAGE).vcd

$(BIST_VCD): $(CHECK_NETLIST) $(BIST_BENCH)
	channels=$$($(call channels_in,$(CHECK_NETLIST))); \
	$(SIM_RUN) $(CHECKS)/bist_ir/activity_$(CHECK_STAGE).log bist_tb \
	    $(CHECK_NETLIST) $(BIST_BENCH) +channels=$$channels +vcd=$@

bist-ir: $(CHECK_DEF) $(BIST_VCD) $(CHECK_SOURCES)
	BIST_IR_OUT=$(CHECKS)/bist_ir BIST_IR_DEF=$(CHECK_DEF) BIST_IR_VCD=$(BIST_VCD) BIST_IR_SOURCES=$(CHECK_SOURCES) \
	    BIST_IR_SPEF=$(CHECK_SPEF) \
	    $(OPENROAD_RUN) scripts/bist_ir.tcl > $(CHECKS)/bist_ir/$(CHECK_STAGE).log 2>&1; \
	status=$$?; grep -E $(LAYOUT_LINES) $(CHECKS)/bist_ir/$(CHECK_STAGE).log; exit $$status

# Half a watt in every macro must break the drop limit.
bist-ir-case: $(CHECK_DEF) $(BIST_VCD) $(CHECK_SOURCES)
	if BIST_IR_OUT=$(CHECKS)/bist_ir BIST_IR_DEF=$(CHECK_DEF) BIST_IR_VCD=$(BIST_VCD) BIST_IR_SOURCES=$(CHECK_SOURCES) \
	    BIST_IR_CASE=tests/cases/bist_ir_hot_macros.tcl \
	    $(OPENROAD_RUN) scripts/bist_ir.tcl > $(CHECKS)/bist_ir/case.log 2>&1; then \
	    echo "BIST IR check passed macros at half a watt each"; exit 1; \
	elif grep -q '^MISS   bist_ir_' $(CHECKS)/bist_ir/case.log; then \
	    grep -E $(LAYOUT_LINES) $(CHECKS)/bist_ir/case.log; \
	    echo "BIST IR check failed macros at half a watt each, as it must"; \
	else \
	    echo "BIST IR check failed, but not on the drop: see $(CHECKS)/bist_ir/case.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every spare must stand where the spares stage placed it, with its inputs on
# their tie nets and its outputs open.
spare-report: $(CHECK_DEF) $(CHECK_SPARES)
	mkdir -p $(CHECKS)/spares
	SPARE_DEF=$(CHECK_DEF) SPARE_LIST=$(CHECK_SPARES) SPARE_USED=$(CHECK_USED) \
	    $(OPENROAD_RUN) scripts/spare_report.tcl > $(CHECKS)/spares/$(CHECK_STAGE).log 2>&1; \
	status=$$?; grep -E $(LAYOUT_LINES) $(CHECKS)/spares/$(CHECK_STAGE).log; exit $$status

# A database with one spare moved and one driving another must fail.
spare-report-case: $(CHECK_DEF) $(CHECK_SPARES)
	mkdir -p $(CHECKS)/spares
	if SPARE_DEF=$(CHECK_DEF) SPARE_LIST=$(CHECK_SPARES) SPARE_CASE=tests/cases/spares_broken.tcl \
	    $(OPENROAD_RUN) scripts/spare_report.tcl > $(CHECKS)/spares/case.log 2>&1; then \
	    echo "spare report passed a moved spare and a spare in use"; exit 1; \
	elif grep -q '^MISS .*nand2_0: moved' $(CHECKS)/spares/case.log \
	    && grep -q '^MISS .*inv_0: output Y connected' $(CHECKS)/spares/case.log; then \
	    grep '^MISS' $(CHECKS)/spares/case.log; \
	    echo "spare report failed the moved spare and the spare in use, as it must"; \
	else \
	    echo "spare report failed, but not on the moved spare and the spare in use: see $(CHECKS)/spares/case.log"; exit 1; \
	fi
