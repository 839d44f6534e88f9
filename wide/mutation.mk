# Release 4.0's coverage and mutants on the bench runs that pass there, from the derivative's own make
# (make wide-mutation, wide-traffic-check, wide-mutation-proofs)

ifeq ($(GRADE),wide)

# Design file of the stand-in
# The backpressure and random runs compare report edges and drops with release 3.0's schedules, so
# they fail here and would stop both checks. The stand-in leaves them out, and the traffic bench of
# tests/wide checks the same things at the derivative's own timing.
MUTATION_DESIGN = $(BUILD)/design_mutation.json
MUTATION_SKIPPED = +test=backpressure +test=random

$(MUTATION_DESIGN): $(DESIGN_JSON) scripts/wide_source.py
	python3 scripts/wide_source.py --runs-of $(DESIGN_JSON) $(addprefix --skip-run ,$(MUTATION_SKIPPED)) \
	  --design $@ || { rm -f $@; exit 1; }

# Coverage and mutants
# MUTATION_SEED=N draws other mutants, into a folder of its own. The target passes only when both
# checks print PASS, since a pending row of the whole configuration would turn a failure into OPEN.
MUTATION_SEED ?=
MUTATION_DIR = $(BUILD)/mutation$(if $(MUTATION_SEED),_seed$(MUTATION_SEED))
MUTATION_JOBS ?= 4

.PHONY: mutation traffic-check mutation-proofs
mutation: $(MUTATION_DESIGN) traffic-check
	@rm -f $(MUTATION_DIR).log
	signoff run $(SIGNOFF_CONFIG) -D variant=mutation -D design_file=$(notdir $(MUTATION_DESIGN)) --only coverage,mutants \
	  $(if $(MUTATION_SEED),--seed $(MUTATION_SEED)) --out $(MUTATION_DIR) -j $(MUTATION_JOBS) \
	  > $(MUTATION_DIR).log 2>&1; status=$$?; cat $(MUTATION_DIR).log; \
	if [ $$status -ne 0 ] || ! grep -qE '^PASS +coverage ' $(MUTATION_DIR).log \
	  || ! grep -qE '^PASS +mutants ' $(MUTATION_DIR).log; then \
	  echo "mutation: FAIL, see $(MUTATION_DIR)"; exit 1; fi
	@echo "mutation: PASS, coverage and mutants in $(MUTATION_DIR)"

# The traffic bench reads committed data, which must still be what the model gives.
traffic-check:
	python3 tests/wide/gen_traffic.py --check

# Equivalence proofs of the survivors of the second draw in the derivative's own sources, a few minutes
mutation-proofs: $(DESIGN_JSON)
	python3 tests/wide/prove.py --out $(BUILD)/mutation_proofs
endif
