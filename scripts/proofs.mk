# ============================================================================
# proofs.mk
# Mutant equivalence proofs and the macro clock net check
# ============================================================================

PROOFS            ?= $(dir $(FLOW))proofs
EQUIV_MODULE_RUN  ?= tools/equiv_module.sh
MACRO_NETLIST     ?= $(CHECK_NETLIST)

.PHONY: mutant-proofs mutant-proofs-case macro-clocks macro-clocks-case

checks: macro-clocks
checks-cases: macro-clocks-case

# ----------------------------------------------------------------------------
# Surviving mutants
# ----------------------------------------------------------------------------
# Each mutant is a sed script on one RTL file, applied to a copy of the RTL,
# and is proved against the original at the module named beside it. A script
# that changes nothing fails, so that a moved or rewritten line is never taken
# for a proof.
#
# The equivalence check proves two mutants from the same reset.
MUTANTS := dec_hamming_58:dec_hamming:dec_hamming det_track_817:det_track:det_track \
           det_track_376:det_track:det_track
BAD     := dec_hamming_bad:dec_hamming:dec_hamming det_track_bad:det_track:det_track

field = $(word $(2),$(subst :, ,$(1)))

mutant-proofs: $(foreach m,$(MUTANTS),mutant-proof-$(call field,$(m),1)) mutant-proofs-sequential

mutant-proofs-case: $(foreach m,$(BAD),mutant-proof-$(call field,$(m),1)) mutant-proofs-sequential-case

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
# Surviving mutants by sequential miter
# ----------------------------------------------------------------------------
# The equivalence check gave no answer on the next two mutants within its
# 2,400 s limit. A sequential miter of the two designs, proved by induction
# and property-directed reachability, stands in. Both designs start with
# every register at zero, scan_en and test_mode are held low, and every
# output and SRAM pin is compared in every cycle.
#
# decoder:416 passes nibble 8 of a block record whatever the nibble count.
# The record writer sends that nibble only in an eleven-byte record, where
# both designs pass it, but it holds the record in registers, so the two
# designs' registers differ and no register pairing proves them equal. The
# proof therefore has two steps. The writer is proved equal to a wrapper that
# clears nibble 8 below eleven bytes, and each decoder, with the wrapper in
# place of its writer, is proved equal to the other.
SEQUENTIAL_RUN ?= scripts/sequential_proof.sh
WRITER_MASKED  := tests/cases/proof_writer_masked.sv
WRITER_SWAP    := tests/cases/proof_writer_in_decoder.sed

.PHONY: mutant-proofs-sequential mutant-proofs-sequential-case \
        proof-writer-masked proof-writer-masked-bad proof-decoder-416 proof-decoder-context-bad \
        proof-fft-maxima-134 proof-fft-maxima-bad proof-maxima-done proof-maxima-done-134 \
        proof-maxima-protocol proof-maxima-protocol-134 proof-maxima-window-134 \
        proof-maxima-protocol-bad proof-maxima-window-bad

mutant-proofs-sequential: proof-writer-masked proof-decoder-416 proof-fft-maxima-134

mutant-proofs-sequential-case: proof-writer-masked-bad proof-decoder-context-bad proof-fft-maxima-bad \
                               proof-maxima-protocol-bad proof-maxima-window-bad

# A proof passes only on exit 0, and a bad input only on exit 1
define sequential_expect
	status=0; $(2) || status=$$?; \
	if [ $$status -ne $(1) ]; then echo "$(3): exit $$status, where $(1) was due"; exit 1; fi; \
	echo "$(3): exit $(1), as due"
endef

# Two copies of the RTL, the candidate's file changed by a sed script
define sequential_copy
	rm -rf $(PROOFS)/$(1)
	mkdir -p $(PROOFS)/$(1)
	cp -r rtl $(PROOFS)/$(1)/golden
	cp -r rtl $(PROOFS)/$(1)/candidate
	sed -f $(2) rtl/$(3).sv > $(PROOFS)/$(1)/candidate/$(3).sv
	if cmp -s rtl/$(3).sv $(PROOFS)/$(1)/candidate/$(3).sv; then \
	    echo "$(2) changes nothing in rtl/$(3).sv"; exit 1; fi
endef

proof-writer-masked: $(RTL) $(WRITER_MASKED)
	rm -rf $(PROOFS)/writer_masked
	mkdir -p $(PROOFS)/writer_masked
	$(call sequential_expect,0,CANDIDATE_TOP=dec_record_writer_masked PROOF_SOURCES=$(WRITER_MASKED) \
	    $(SEQUENTIAL_RUN) $(PROOFS)/writer_masked/proof dec_record_writer rtl rtl $(notdir $(RTL)),\
	    record writer against the masked writer)

proof-writer-masked-bad: $(RTL) $(WRITER_MASKED) tests/cases/proof_writer_masked_bad.sed
	rm -rf $(PROOFS)/writer_masked_bad
	mkdir -p $(PROOFS)/writer_masked_bad
	sed -f tests/cases/proof_writer_masked_bad.sed $(WRITER_MASKED) > $(PROOFS)/writer_masked_bad/masked.sv
	if cmp -s $(WRITER_MASKED) $(PROOFS)/writer_masked_bad/masked.sv; then \
	    echo "proof_writer_masked_bad.sed changes nothing"; exit 1; fi
	$(call sequential_expect,1,CANDIDATE_TOP=dec_record_writer_masked \
	    PROOF_SOURCES=$(PROOFS)/writer_masked_bad/masked.sv \
	    $(SEQUENTIAL_RUN) $(PROOFS)/writer_masked_bad/proof dec_record_writer rtl rtl $(notdir $(RTL)),\
	    record writer against a writer that clears a sent nibble)

proof-decoder-416: $(RTL) $(WRITER_MASKED) $(WRITER_SWAP) tests/cases/mutant_decoder_416.sed
	$(call sequential_copy,decoder_416,tests/cases/mutant_decoder_416.sed,decoder)
	sed -f $(WRITER_SWAP) rtl/decoder.sv > $(PROOFS)/decoder_416/golden/decoder.sv
	sed -f $(WRITER_SWAP) $(PROOFS)/decoder_416/candidate/decoder.sv > $(PROOFS)/decoder_416/swapped.sv
	mv $(PROOFS)/decoder_416/swapped.sv $(PROOFS)/decoder_416/candidate/decoder.sv
	grep -q dec_record_writer_masked $(PROOFS)/decoder_416/golden/decoder.sv
	grep -q dec_record_writer_masked $(PROOFS)/decoder_416/candidate/decoder.sv
	$(call sequential_expect,0,PROOF_SOURCES=$(WRITER_MASKED) $(SEQUENTIAL_RUN) $(PROOFS)/decoder_416/proof \
	    decoder $(PROOFS)/decoder_416/golden $(PROOFS)/decoder_416/candidate $(notdir $(RTL)),\
	    mutant decoder_416 with the masked writer)

proof-decoder-context-bad: $(RTL) $(WRITER_MASKED) $(WRITER_SWAP) tests/cases/mutant_decoder_context_bad.sed
	$(call sequential_copy,decoder_context_bad,tests/cases/mutant_decoder_context_bad.sed,decoder)
	sed -f $(WRITER_SWAP) rtl/decoder.sv > $(PROOFS)/decoder_context_bad/golden/decoder.sv
	sed -f $(WRITER_SWAP) $(PROOFS)/decoder_context_bad/candidate/decoder.sv > $(PROOFS)/decoder_context_bad/swapped.sv
	mv $(PROOFS)/decoder_context_bad/swapped.sv $(PROOFS)/decoder_context_bad/candidate/decoder.sv
	$(call sequential_expect,1,PROOF_SOURCES=$(WRITER_MASKED) $(SEQUENTIAL_RUN) $(PROOFS)/decoder_context_bad/proof \
	    decoder $(PROOFS)/decoder_context_bad/golden $(PROOFS)/decoder_context_bad/candidate $(notdir $(RTL)),\
	    decoder with a changed context byte)

# fft_maxima:134 loads peak_mag in every cycle in which its compare holds, not
# only with a valid pair. A first flag without a pair, which the transform
# engine gives at the start of every pass but the last, then loads a stale
# pair. The bin maxima differ at their own port, and a miter at the transform
# engine ended without an answer in 1,200 s. The proof therefore goes through
# a wrapper, tests/cases/proof_maxima_window.sv, that follows the engine's
# protocol (a window's pairs in consecutive cycles from its first to its
# final pair), flags a cycle out of protocol, and shows the peak only with
# done. D below is the wrapper that hides the peak outside done only, W the
# one that also hides it once the flag has risen, M the bin maxima and M'
# the mutant.
#   1. engine(M) = engine(D(M)) and engine(M') = engine(D(M')), by miter:
#      the engine samples the peak only with done;
#   2. in engine(D(M)) and engine(D(M')) the flag never rises, by property
#      proof, so that there D behaves as W in every cycle;
#   3. W(M) = W(M'), by miter.
# Hence engine(M) = engine(D(M)) = engine(W(M)) = engine(W(M')) =
# engine(D(M')) = engine(M'), all from every register at zero.
PROPERTY_RUN  ?= scripts/property_proof.sh
MAXIMA_WINDOW := tests/cases/proof_maxima_window.sv
MAXIMA_SWAP   := tests/cases/proof_maxima_done_in_engine.sed
MAXIMA_FLAG   := u_maxima.out_of_protocol

proof-fft-maxima-134: proof-maxima-done proof-maxima-done-134 proof-maxima-protocol \
                      proof-maxima-protocol-134 proof-maxima-window-134

# Two RTL copies, the second with the mutant when the third argument is set,
# and the engine of the second behind the wrapper
define maxima_copy
	rm -rf $(PROOFS)/$(1)
	mkdir -p $(PROOFS)/$(1)
	cp -r rtl $(PROOFS)/$(1)/plain
	cp -r rtl $(PROOFS)/$(1)/wrapped
	$(if $(2),sed -f tests/cases/mutant_fft_maxima_134.sed rtl/fft_maxima.sv > $(PROOFS)/$(1)/plain/fft_maxima.sv
	cmp -s rtl/fft_maxima.sv $(PROOFS)/$(1)/plain/fft_maxima.sv && \
	    { echo "mutant_fft_maxima_134.sed changes nothing"; exit 1; } || true
	cp $(PROOFS)/$(1)/plain/fft_maxima.sv $(PROOFS)/$(1)/wrapped/)
	sed -f $(MAXIMA_SWAP) rtl/fft_engine.sv > $(PROOFS)/$(1)/wrapped/fft_engine.sv
	grep -q fft_maxima_window $(PROOFS)/$(1)/wrapped/fft_engine.sv
endef

proof-maxima-done: $(RTL) $(MAXIMA_WINDOW) $(MAXIMA_SWAP)
	$(call maxima_copy,maxima_done,)
	$(call sequential_expect,0,PROOF_SOURCES=$(MAXIMA_WINDOW) $(SEQUENTIAL_RUN) $(PROOFS)/maxima_done/proof \
	    fft_engine $(PROOFS)/maxima_done/plain $(PROOFS)/maxima_done/wrapped $(notdir $(RTL)),\
	    transform engine against the engine with the peak hidden outside done)

proof-maxima-done-134: $(RTL) $(MAXIMA_WINDOW) $(MAXIMA_SWAP) tests/cases/mutant_fft_maxima_134.sed
	$(call maxima_copy,maxima_done_134,mutant)
	$(call sequential_expect,0,PROOF_SOURCES=$(MAXIMA_WINDOW) $(SEQUENTIAL_RUN) $(PROOFS)/maxima_done_134/proof \
	    fft_engine $(PROOFS)/maxima_done_134/plain $(PROOFS)/maxima_done_134/wrapped $(notdir $(RTL)),\
	    transform engine with mutant fft_maxima_134 against the same with the peak hidden outside done)

proof-maxima-protocol: $(RTL) $(MAXIMA_WINDOW) $(MAXIMA_SWAP)
	$(call maxima_copy,maxima_protocol,)
	$(call sequential_expect,0,PROOF_SOURCES=$(MAXIMA_WINDOW) $(PROPERTY_RUN) $(PROOFS)/maxima_protocol/proof \
	    fft_engine $(PROOFS)/maxima_protocol/wrapped $(MAXIMA_FLAG) $(notdir $(RTL)),\
	    transform engine keeps the bin maxima protocol)

proof-maxima-protocol-134: $(RTL) $(MAXIMA_WINDOW) $(MAXIMA_SWAP) tests/cases/mutant_fft_maxima_134.sed
	$(call maxima_copy,maxima_protocol_134,mutant)
	$(call sequential_expect,0,PROOF_SOURCES=$(MAXIMA_WINDOW) $(PROPERTY_RUN) $(PROOFS)/maxima_protocol_134/proof \
	    fft_engine $(PROOFS)/maxima_protocol_134/wrapped $(MAXIMA_FLAG) $(notdir $(RTL)),\
	    transform engine with mutant fft_maxima_134 keeps the bin maxima protocol)

proof-maxima-window-134: $(RTL) $(MAXIMA_WINDOW) tests/cases/mutant_fft_maxima_134.sed
	$(call sequential_copy,maxima_window_134,tests/cases/mutant_fft_maxima_134.sed,fft_maxima)
	$(call sequential_expect,0,PROOF_SOURCES=$(MAXIMA_WINDOW) \
	    $(SEQUENTIAL_RUN) $(PROOFS)/maxima_window_134/proof fft_maxima_window \
	    $(PROOFS)/maxima_window_134/golden $(PROOFS)/maxima_window_134/candidate $(notdir $(RTL)),\
	    wrapped bin maxima against the wrapped mutant fft_maxima_134)

# Bad inputs. An engine whose first flag runs one stage ahead of its pair
# breaks the protocol, and the property proof must find the flag raised. A
# wrapper that never hides the peak lets a stale peak through, and the miter
# of step 3 must find it not equal.
proof-maxima-protocol-bad: $(RTL) $(MAXIMA_WINDOW) $(MAXIMA_SWAP) tests/cases/proof_maxima_protocol_bad.sed
	$(call maxima_copy,maxima_protocol_bad,)
	sed -f tests/cases/proof_maxima_protocol_bad.sed $(PROOFS)/maxima_protocol_bad/wrapped/fft_engine.sv \
	    > $(PROOFS)/maxima_protocol_bad/engine.sv
	if cmp -s $(PROOFS)/maxima_protocol_bad/wrapped/fft_engine.sv $(PROOFS)/maxima_protocol_bad/engine.sv; then \
	    echo "proof_maxima_protocol_bad.sed changes nothing"; exit 1; fi
	mv $(PROOFS)/maxima_protocol_bad/engine.sv $(PROOFS)/maxima_protocol_bad/wrapped/fft_engine.sv
	$(call sequential_expect,1,PROOF_SOURCES=$(MAXIMA_WINDOW) $(PROPERTY_RUN) $(PROOFS)/maxima_protocol_bad/proof \
	    fft_engine $(PROOFS)/maxima_protocol_bad/wrapped $(MAXIMA_FLAG) $(notdir $(RTL)),\
	    transform engine with its first flag one stage early)

proof-maxima-window-bad: $(RTL) $(MAXIMA_WINDOW) tests/cases/mutant_fft_maxima_134.sed \
                         tests/cases/proof_maxima_window_bad.sed
	$(call sequential_copy,maxima_window_bad,tests/cases/mutant_fft_maxima_134.sed,fft_maxima)
	sed -f tests/cases/proof_maxima_window_bad.sed $(MAXIMA_WINDOW) > $(PROOFS)/maxima_window_bad/window.sv
	if cmp -s $(MAXIMA_WINDOW) $(PROOFS)/maxima_window_bad/window.sv; then \
	    echo "proof_maxima_window_bad.sed changes nothing"; exit 1; fi
	$(call sequential_expect,1,PROOF_SOURCES=$(PROOFS)/maxima_window_bad/window.sv \
	    $(SEQUENTIAL_RUN) $(PROOFS)/maxima_window_bad/proof fft_maxima_window \
	    $(PROOFS)/maxima_window_bad/golden $(PROOFS)/maxima_window_bad/candidate $(notdir $(RTL)),\
	    wrapper that never hides the peak)

proof-fft-maxima-bad: $(RTL) tests/cases/mutant_fft_maxima_bad.sed
	$(call sequential_copy,fft_maxima_bad,tests/cases/mutant_fft_maxima_bad.sed,fft_maxima)
	$(call sequential_expect,1,$(SEQUENTIAL_RUN) $(PROOFS)/fft_maxima_bad/proof fft_maxima \
	    $(PROOFS)/fft_maxima_bad/golden $(PROOFS)/fft_maxima_bad/candidate $(notdir $(RTL)),\
	    bin maxima with ties to the odd point)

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
