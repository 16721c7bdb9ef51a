# Term mutant of the top's mutant draw, taken by sign-off as equivalent: index bit 7 stuck at 0 in
# one comparator of subtree_terms (g_strip[2].u_feeder.u_terms). The listing does not say which
# subtree's comparator, so each one gets its copy of the unit. Subtree s below 1 << (7 - SPLIT) then
# also takes the indices of subtree s + (1 << (7 - SPLIT)), which keeps the tree's output but moves
# the nodes of s, so the tree proof must still pass and the isolation proof must fail for s alone.
# The subtrees above never see their term, and the tree proof must fail at one of their indices.
TERM_BIT_SUBTREES := $(shell echo $$(( (130 + (1 << $(FORMAL_SPLIT)) - 1) >> $(FORMAL_SPLIT) )) 2> /dev/null)
TERM_BIT_HIGH := $(shell echo $$(( 1 << (7 - $(FORMAL_SPLIT)) )) 2> /dev/null)
TERM_BIT_LIST := $(if $(TERM_BIT_SUBTREES),$(shell seq 0 $$(( $(TERM_BIT_SUBTREES) - 1 ))))
TERM_BIT_COMPARE := = index[7:SPLIT] ==
term_bit_mutant = = {index[7] \& (s != $(1)), index[6:SPLIT]} ==

$(foreach subtree,$(TERM_BIT_LIST),$(TREE_WORK)/term-bit-$(subtree)/subtree_terms.sv): \
  $(TREE_WORK)/term-bit-%/subtree_terms.sv: $(ROOT)/rtl/top/subtree_terms.sv $(FORMAL_DIR)/term_bit.mk
	mkdir -p $(@D)
	test $$(grep -c -F '$(TERM_BIT_COMPARE)' $<) -eq 1
	sed -e 's/$(subst [,\[,$(TERM_BIT_COMPARE))/$(call term_bit_mutant,$*)/' $< > $@.tmp
	test $$(grep -c -F '$(subst \&,&,$(call term_bit_mutant,$*))' $@.tmp) -eq 1
	test $$(diff $< $@.tmp | grep -c '^[<>] ') -eq 2
	mv $@.tmp $@

TERM_BIT_HARNESS := $(TREE_HARNESS) $(FORMAL_DIR)/isolation_miter.sv $(FORMAL_DIR)/isolation_verdict.py

# lower subtrees: output kept, isolation lost for the subtree alone; upper: output lost there
.PHONY: formal-term-bit formal-term-bit-bad $(addprefix formal-term-bit-,$(TERM_BIT_LIST))
$(addprefix formal-term-bit-,$(TERM_BIT_LIST)): formal-term-bit-%: $(TREE_WORK)/term-bit-%/subtree_terms.sv $(TERM_BIT_HARNESS)
	@if [ $* -lt $(TERM_BIT_HIGH) ]; then \
	  ( $(call tree_proof,term-bit-$*,$(ROOT)/rtl/top/group_select.sv $<,term-bit-$*-output) ) && \
	  ( $(call isolation_proof,term-bit-$*,$(ROOT)/rtl/top/group_select.sv $<,term-bit-$*-isolation,$*) ); \
	else \
	  ( $(call tree_proof,term-bit-$*,$(ROOT)/rtl/top/group_select.sv $<,term-bit-$*-output,[ $$(( select >> $(FORMAL_SPLIT) )) = $* ]) ); \
	fi

formal-term-bit: $(addprefix formal-term-bit-,$(TERM_BIT_LIST))
	@$(call split_check,term-bit); \
	if [ -z "$(TERM_BIT_LIST)" ] || [ $(TERM_BIT_HIGH) -ge $(TERM_BIT_SUBTREES) ]; then \
	  echo "term-bit: FAILED (subtrees '$(TERM_BIT_SUBTREES)', first upper subtree '$(TERM_BIT_HIGH)')"; exit 1; fi

# bad input: the unit as it is, on which both expectations must fail
formal-term-bit-bad: $(TREE_SOURCES) $(TERM_BIT_HARNESS)
	@isolation=$$( ( $(call isolation_proof,term-bit-bad,$(TREE_SOURCES),term-bit-bad-isolation,0) ) 2>&1 ); \
	isolation_status=$$?; \
	tree=$$( ( $(call tree_proof,term-bit-bad,$(TREE_SOURCES),term-bit-bad-output,[ $$(( select >> $(FORMAL_SPLIT) )) = $(TERM_BIT_HIGH) ]) ) 2>&1 ); \
	tree_status=$$?; \
	if [ $$isolation_status != 0 ] && echo "$$isolation" | grep -q -F 'FAILED (gated zero $(TERM_BIT_SUBTREES) of $(TERM_BIT_SUBTREES) subtrees' \
	  && [ $$tree_status != 0 ] && echo "$$tree" | grep -q 'FAILED (.*no model found: SUCCESS'; then \
	  echo "term-bit-bad: fails as it must ($$isolation; $$tree)"; \
	else echo "term-bit-bad: FAILED ($$isolation; $$tree)"; exit 1; fi

formal: formal-term-bit formal-term-bit-bad
