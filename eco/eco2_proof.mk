# ECO 2: THE SITE'S SURVIVING MUTANT, PROVED
# Mutant 92 of the ECO site's mutant check, trig_stop_taken_q never reset, survives every bench
# run. Its RTL is proved equal from reset to the ECO's routed netlist, which eco2-site-equiv
# proves equal to the patched RTL. The proof's certificate is committed in
# tests/mutants/trig_stop_taken_reset.cert, written by make eco2-mutant-certificate, and checked
# with no search by eco2-mutant-check. The same job on mutant 5, which the trig_stop run catches,
# must end on a difference.
ECO2_PROOF := $(ECO2_WORK)/mutant_proof
ECO2_PROOF_WALL_S ?= 1800
ECO2_PROOF_THREADS ?= 4
ECO2_PROOF_CERT := $(ROOT)/tests/mutants/trig_stop_taken_reset.cert
ECO2_PROOF_LIBERTY = [$(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(patsubst %,'%',$(EQUIV_SITE_LIBS)))]

.PHONY: eco2-mutant-inputs eco2-mutant-proof eco2-mutant-fault eco2-mutant-check eco2-mutant-certificate

# INPUTS
# The checker takes no path through a symbolic link and no input in its working folder, so it
# runs in the real folder behind build/, with its inputs in in/.
eco2-mutant-inputs: eco2-src eco2-site
	rm -rf $(ECO2_PROOF)
	mkdir -p $(ECO2_PROOF)/in
	cp $(ECO2_SITE_RESULTS)/6_final.v $(ECO2_PROOF)/in/net.v
	for mutant in trig_stop_taken_reset trig_stop_term_zero; do \
	  mkdir -p $(ECO2_PROOF)/$$mutant && cp -r $(ECO2_SRC)/rtl $(ECO2_PROOF)/$$mutant/rtl || exit 1; \
	  patch -d $(ECO2_PROOF)/$$mutant -p1 --fuzz=0 --batch --quiet < tests/mutants/$$mutant.patch || exit 1; \
	  (cd $$(realpath $(ECO2_PROOF)) && $(SYNTH_EXE) ref --top dss_site $(addprefix --lib ,$(EQUIV_SITE_LIBS)) \
	    --threads $(ECO2_PROOF_THREADS) --findings in/$$mutant.found -o in/$$mutant.v \
	    $$(ls $$mutant/rtl/site/*.v $$mutant/rtl/common/*.v $$mutant/rtl/ihp/*.v)) || exit 1; \
	  sed -e "s|@LIBERTY@|$(ECO2_PROOF_LIBERTY)|" -e 's|@MUTANT@|'$$mutant'|g' \
	    -e 's|@THREADS@|$(ECO2_PROOF_THREADS)|' -e 's|@WALL@|$(ECO2_PROOF_WALL_S)|' \
	    tests/mutants/eco2_reset.yaml > $(ECO2_PROOF)/$$mutant.yaml || exit 1; \
	done

# PROOF AND FAULT
# Only exit 0 proves; 2, no answer, is not a proof. The fault case must end on 1, a difference.
eco2-mutant-proof: eco2-mutant-inputs
	cd $$(realpath $(ECO2_PROOF)) && $(EQUIV_RUN) trig_stop_taken_reset.yaml --keep cert \
	  || { echo "eco2-mutant-proof: mutant 92 not proved, exit $$?"; exit 1; }
	@echo "eco2-mutant-proof: mutant 92 proved equal from reset"

eco2-mutant-fault: eco2-mutant-inputs
	cd $$(realpath $(ECO2_PROOF)) && { $(EQUIV_RUN) trig_stop_term_zero.yaml; code=$$?; }; \
	  echo "eco2-mutant-fault: mutant 5 ended with exit $$code"; test $$code = 1
	test -s $(ECO2_PROOF_CERT)/generated-by
	cd $$(realpath $(ECO2_PROOF)) && ! $(EQUIV_RUN) trig_stop_term_zero.yaml --check $(ECO2_PROOF_CERT) > check_fault.log 2>&1
	tail -n 1 $(ECO2_PROOF)/check_fault.log
	@echo "eco2-mutant-fault: mutant 5 was told apart, and the certificate does not pass for it"

# CERTIFICATE
eco2-mutant-check: eco2-mutant-inputs
	test -s $(ECO2_PROOF_CERT)/generated-by
	cd $$(realpath $(ECO2_PROOF)) && $(EQUIV_RUN) trig_stop_taken_reset.yaml --check $(ECO2_PROOF_CERT)
	@echo "eco2-mutant-check: the committed certificate of mutant 92 passes"

eco2-mutant-certificate: eco2-mutant-proof
	rm -rf $(ECO2_PROOF_CERT)
	cp -r $(ECO2_PROOF)/cert $(ECO2_PROOF_CERT)
