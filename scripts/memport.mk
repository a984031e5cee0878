# ============================================================================
# memport.mk
# Scan write and read-back through the macros' functional ports
# ============================================================================

MEMPORT_CASES  := din_low din_high addr_low addr_high control_low control_high enable_high
MEMPORT_FAULTY := context_memory sample_buffer_1 soft_value_memory transform_pong

.PHONY: memory-ports memory-ports-case

checks: memory-ports
checks-cases: memory-ports-case

memory-ports: $(CHECK_NETLIST) $(CHECK_CHAINS)
	$(SIM_RUN) $(CHECKS)/memory_ports/$(CHECK_STAGE).log memport_tb \
	    $(CHECK_NETLIST) scripts/memport_tb.sv +chains=$(CHECK_CHAINS)

# Every case ties one pin on each macro of MEMPORT_FAULTY. Exactly those
# macros must fail. A tester that strobes scan-out in a capture cycle must
# fail too, since the capture-mode constraints mask the outputs there.
memory-ports-case: $(CHECK_NETLIST) $(CHECK_CHAINS)
	mkdir -p $(CHECKS)/memory_ports
	status=0; \
	for case in $(MEMPORT_CASES); do \
	    netlist=$(CHECKS)/memory_ports/$$case.v; \
	    log=$(CHECKS)/memory_ports/$$case.log; \
	    sed -f tests/cases/memport_$$case.sed $(CHECK_NETLIST) > $$netlist; \
	    if $(SIM_RUN) $$log memport_tb $$netlist scripts/memport_tb.sv \
	        +chains=$(CHECK_CHAINS) > /dev/null; then \
	        echo "memory ports passed the netlist with $$case pins"; status=1; continue; \
	    fi; \
	    failed=$$(grep -E '^macro [a-z0-9_]+ +write .* FAIL$$' $$log | awk '{print $$2}' | sort | xargs); \
	    if [ "$$failed" = "$(MEMPORT_FAULTY)" ]; then \
	        echo "memory ports failed the netlist with $$case pins on $$failed, as they must"; \
	    else \
	        echo "memory ports failed the netlist with $$case pins on '$$failed' instead: see $$log"; \
	        status=1; \
	    fi; \
	    rm -f $$netlist; \
	done; \
	log=$(CHECKS)/memory_ports/strobe_in_capture.log; \
	if $(SIM_RUN) $$log memport_tb $(CHECK_NETLIST) scripts/memport_tb.sv \
	    +chains=$(CHECK_CHAINS) +strobe_in_capture > /dev/null; then \
	    echo "memory ports passed a tester that strobes scan-out in capture"; status=1; \
	elif grep -q 'scan-out strobed outside a shift cycle' $$log; then \
	    echo "memory ports failed a tester that strobes scan-out in capture, as they must"; \
	else \
	    echo "memory ports failed the capture strobe case on something else: see $$log"; status=1; \
	fi; \
	exit $$status
