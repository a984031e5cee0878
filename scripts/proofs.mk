# ============================================================================
# proofs.mk
# Mutant equivalence proofs and the macro clock net check
# ============================================================================

PROOFS            ?= $(dir $(FLOW))proofs
EQUIV_MODULE_RUN  ?= tools/equiv_module.sh
MACRO_NETLIST     ?= $(FLOW)/final/$(TOP).v

.PHONY: mutant-proofs mutant-proofs-case macro-clocks macro-clocks-case

checks: macro-clocks
checks-cases: macro-clocks-case

# ----------------------------------------------------------------------------
# Surviving mutants
# ----------------------------------------------------------------------------
# Each mutant is a sed script on one RTL file, applied to a copy of the RTL,
# and is proved from the same reset against the original, at the module
# named beside it. A script that changes nothing fails, so that a moved or
# rewritten line is never taken for a proof.
#
# The bin maxima mutant changes peak_mag between windows, which the bin
# maxima show at their own port, so it is proved at the transform engine,
# which samples peak_mag only as a window ends. Its bad input is checked at
# the bin maxima, because a difference at the engine's ports lies a whole
# window deep.
MUTANTS := decoder_378:decoder:decoder fft_maxima_134:fft_maxima:fft_engine \
           dec_hamming_58:dec_hamming:dec_hamming det_track_773:det_track:det_track
BAD     := decoder_bad:decoder:decoder fft_maxima_bad:fft_maxima:fft_maxima \
           dec_hamming_bad:dec_hamming:dec_hamming det_track_bad:det_track:det_track

field = $(word $(2),$(subst :, ,$(1)))

mutant-proofs: $(foreach m,$(MUTANTS),mutant-proof-$(call field,$(m),1))

mutant-proofs-case: $(foreach m,$(BAD),mutant-proof-$(call field,$(m),1))

define mutant_copy
	rm -rf $(PROOFS)/$(1)
	mkdir -p $(PROOFS)/$(1)
	cp -r rtl $(PROOFS)/$(1)/golden
	cp -r rtl $(PROOFS)/$(1)/candidate
	sed -f tests/cases/mutant_$(1).sed rtl/$(2).sv > $(PROOFS)/$(1)/candidate/$(2).sv
	if cmp -s rtl/$(2).sv $(PROOFS)/$(1)/candidate/$(2).sv; then \
	    echo "mutant_$(1).sed changes nothing in rtl/$(2).sv"; exit 1; fi
	diff rtl/$(2).sv $(PROOFS)/$(1)/candidate/$(2).sv > $(PROOFS)/$(1)/mutant.diff || true
endef

# A surviving mutant passes only on a proof (exit 0). Not equal, no answer
# and a refused job all fail.
define mutant_proof
.PHONY: mutant-proof-$(1)
mutant-proof-$(1): $(RTL) tests/cases/mutant_$(1).sed
	$(call mutant_copy,$(1),$(2))
	$(EQUIV_MODULE_RUN) $(PROOFS)/$(1)/equiv $(3) $(PROOFS)/$(1)/golden $(PROOFS)/$(1)/candidate \
	    $(notdir $(RTL))
	@echo "mutant $(1): $(3) proved equal with the change to rtl/$(2).sv"
endef

# A bad input must be found not equal (exit 1). A proof or no answer fails.
define mutant_bad
.PHONY: mutant-proof-$(1)
mutant-proof-$(1): $(RTL) tests/cases/mutant_$(1).sed
	$(call mutant_copy,$(1),$(2))
	status=0; $(EQUIV_MODULE_RUN) $(PROOFS)/$(1)/equiv $(3) $(PROOFS)/$(1)/golden $(PROOFS)/$(1)/candidate \
	    $(notdir $(RTL)) || status=$$$$?; \
	if [ $$$$status -eq 1 ]; then echo "mutant $(1): $(3) found not equal, as it must"; \
	else echo "mutant $(1): exit $$$$status, where not equal (1) was due"; exit 1; fi
endef

$(foreach m,$(MUTANTS),$(eval $(call mutant_proof,$(call field,$(m),1),$(call field,$(m),2),$(call field,$(m),3))))
$(foreach m,$(BAD),$(eval $(call mutant_bad,$(call field,$(m),1),$(call field,$(m),2),$(call field,$(m),3))))

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# A_CLK and A_BIST_CLK of every SRAM must share one net in the final netlist.
# The expected macros are one sample buffer a channel and the two transform
# buffers (512x64), the context state (64x64) and the soft values (256x32).
MACRO_CHANNELS ?= $(shell sed -n 's/^ *localparam int CHANNELS *= *\([0-9]*\);.*/\1/p' rtl/demod_pkg.sv)
MACRO_COUNTS   ?= RM_IHPSG13_1P_512x64_c2_bm_bist $(shell expr $(MACRO_CHANNELS) + 2) \
                  RM_IHPSG13_1P_64x64_c2_bm_bist 1 \
                  RM_IHPSG13_1P_256x32_c2_bm_bist 1
MACRO_RUN       = MACRO_COUNTS="$(MACRO_COUNTS)" FLOW_DIR=$(FLOW) \
                  openroad -exit -no_splash -threads 4 scripts/check_macro_clocks.tcl

macro-clocks: $(MACRO_NETLIST)
	mkdir -p $(PROOFS)/macro_clocks
	MACRO_NETLIST=$(MACRO_NETLIST) $(MACRO_RUN) > $(PROOFS)/macro_clocks/final.log 2>&1 || \
	    { grep -E '^(MISS|MISSING|macros|macro clocks)' $(PROOFS)/macro_clocks/final.log; exit 1; }
	grep -E '^(macros|macro clocks)' $(PROOFS)/macro_clocks/final.log

# The first macro's A_BIST_CLK moved onto another net must fail.
macro-clocks-case: $(MACRO_NETLIST) tests/cases/macro_clock_split.awk
	mkdir -p $(PROOFS)/macro_clocks
	awk -f tests/cases/macro_clock_split.awk $(MACRO_NETLIST) > $(PROOFS)/macro_clocks/split.v
	if MACRO_NETLIST=$(PROOFS)/macro_clocks/split.v $(MACRO_RUN) > $(PROOFS)/macro_clocks/case.log 2>&1; then \
	    echo "macro clock check passed a macro with its BIST clock on another net"; exit 1; \
	elif grep -q '^MISS .*A_BIST_CLK on' $(PROOFS)/macro_clocks/case.log; then \
	    grep '^MISS' $(PROOFS)/macro_clocks/case.log; \
	    echo "macro clock check failed the split clock pins, as it must"; \
	else \
	    echo "macro clock check failed, but not on the split pins: see $(PROOFS)/macro_clocks/case.log"; exit 1; \
	fi
