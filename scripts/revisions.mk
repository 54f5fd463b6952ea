# ----------------------------------------------------------------------------
# revisions.mk : revision B held against revision A
# ----------------------------------------------------------------------------

REVISION_A      = $(BUILD)/final/$(DESIGN)
REVISION_B      = $(BUILD)/revb/$(DESIGN)
REVISION_COPIES = $(BUILD)/revisions_test

# The specification's limit on instances that the ECO adds, removes, resizes
# or moves
ECO_INSTANCE_LIMIT = 1500

COMPARE_REVISIONS = python3 scripts/compare_revisions.py --lef $(LEF_FILES) --lib $(SLOW_LIBS) \
                      --clocks clk reg_clk --moved 'eq_*' --limit $(ECO_INSTANCE_LIMIT)

.PHONY: revisions equivalence-revb revisions-test

# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------

# Clock tree, macros, pins and the count of changed instances
revisions: revb
	$(COMPARE_REVISIONS) --edge north $(REVISION_A).def $(REVISION_B).def

# Final netlist of revision B against that of revision A, with scan held off
equivalence-revb: revb
	$(call check_revisions,$(REVISION_A).odb,$(REVISION_B).odb,$(BUILD)/equivalence_revb,$(SLOW_LIBS))

# ----------------------------------------------------------------------------
# Both checks on revision A and on altered copies of it
# ----------------------------------------------------------------------------

# A against itself passes. Each faulty copy must fail with exit 1, as must a
# netlist with one gate changed. The copies take about 1 GB and are removed
revisions-test: $(BUILD)/final/$(DESIGN).gds
	python3 tests/revisions/make_revision_copies.py layouts --def $(REVISION_A).def --lef $(LEF_FILES) \
	  --lib $(SLOW_LIBS) --out $(REVISION_COPIES)
	$(COMPARE_REVISIONS) --edge east $(REVISION_A).def $(REVISION_A).def
	$(COMPARE_REVISIONS) --edge north $(REVISION_A).def $(REVISION_COPIES)/good.def
	for copy in clock_moved sink_swapped macro_moved pin_moved pin_order over_limit; do \
	  status=0; \
	  $(COMPARE_REVISIONS) --edge north $(REVISION_A).def $(REVISION_COPIES)/$$copy.def \
	    > $(REVISION_COPIES)/$$copy.log || status=$$?; \
	  echo "$$copy: exit $$status"; \
	  grep -E "^(FAIL|verdict)" $(REVISION_COPIES)/$$copy.log; \
	  test $$status -eq 1 || exit 1; \
	done
	rm -f $(REVISION_COPIES)/*.def
	$(call check_revisions,$(REVISION_A).odb,$(REVISION_A).odb,$(REVISION_COPIES)/equivalence_itself,$(SLOW_LIBS))
	python3 tests/revisions/make_revision_copies.py netlist \
	  --netlist $(REVISION_COPIES)/equivalence_itself/in/golden.v --out $(REVISION_COPIES)/one_gate.v
	status=0; \
	$(call check_revisions,$(REVISION_A).odb,$(REVISION_COPIES)/one_gate.v,$(REVISION_COPIES)/equivalence_one_gate,$(SLOW_LIBS)) \
	  || status=$$?; \
	echo "one_gate: exit $$status"; \
	test $$status -eq 1
