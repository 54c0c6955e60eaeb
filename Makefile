# FLOW
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(CURDIR)/build/flow
NUM_CORES = 6

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place flow check-floorplan place-image clean-flow

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

flow: place check-floorplan place-image

check-floorplan:
	PLACED_ODB=$(WORK_HOME)/results/asap7/prw/base/3_place.odb \
	  openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

place-image:
	PLACED_ODB=$(WORK_HOME)/results/asap7/prw/base/3_place.odb PLACE_IMAGE=$(WORK_HOME)/place.png \
	  FLOW_SCRIPTS=$(CURDIR)/flow xvfb-run -a openroad -no_init -exit flow/place_image.tcl
	convert $(WORK_HOME)/place.png -resize 1000x -colors 64 $(WORK_HOME)/place_small.png

clean-flow:
	rm -rf $(WORK_HOME)

# MODEL AND CASES
.PHONY: cases model-test
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# FUNCTION
# A run of signoff empties its --out folder, so every target has its own.
SIGNOFF = signoff run signoff/prw.toml -j $(NUM_CORES)
PLACED_ODB = $(WORK_HOME)/results/asap7/prw/base/3_place.odb

.PHONY: bench early
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

early:
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/early

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one fails, and the last line counts them.
CI_STEPS = model-test bench place check-floorplan early

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
