# Survivor of the top's mutant draw: in ring_index, advance stuck at 1 in word 7's enable
# (advance & read_select[w]). The word gates sit behind the root gate, which opens only on advance
# or in reset, so the mutant writes word 7 once more in a reset cycle without advance while the
# index is 7. The original ring and the mutant's, each a ring_index with its line_ring behind the
# tile's root gate, start from the same free state and take the same inputs, reset and scan
# included. Outside reset, once every word has been written since the last reset, their read data
# must be equal. The ring is 2 bits wide, since its bits never interact. Two bad inputs must fail
# on the read data: the mutant compared from the start, and a copy that writes word 7 on every
# advance.
ADVANCE_TASKS := advance advance-unfilled advance-bad
ADVANCE_ENABLE := (advance & read_select[w])
ADVANCE_PATTERN := (advance & read_select\[w\])

# task: copy, FILLED_ONLY, INVARIANTS
advance_advance := mutant 1 1
advance_advance-unfilled := mutant 0 0
advance_advance-bad := stray 1 0
advance_field = $(word $(2),$(advance_$(1)))

# Each copy changes word 7's enable and the module name and nothing else. The original expression
# stays in the other words' branch of the condition.
define advance_copy
	mkdir -p $(@D)
	test $$(grep -c '^module ring_index ' $<) -eq 1
	test $$(grep -c -F '$(ADVANCE_ENABLE)' $<) -eq 1
	sed -e 's/$(ADVANCE_PATTERN)/$(2)/' -e 's/^module ring_index /module ring_index_mutant /' $< > $@.tmp
	test $$(grep -c -F '$(1)' $@.tmp) -eq 1
	test $$(grep -c '^module ring_index_mutant ' $@.tmp) -eq 1
	! grep -q -F '$(ADVANCE_ENABLE)' $@.tmp
	test $$(diff $< $@.tmp | grep -c '^[<>] ') -eq 4
	mv $@.tmp $@
endef

$(MUTANT_WORK)/ring_index_mutant.sv: $(ROOT)/rtl/tile/ring_index.sv $(FORMAL_DIR)/advance.mk
	$(call advance_copy,(w == 7 ? read_select[w] : advance & read_select[w]),(w == 7 ? read_select[w] : advance \& read_select[w]))

# bad input: word 7 is written on every advance, whatever the index
$(MUTANT_WORK)/ring_index_stray.sv: $(ROOT)/rtl/tile/ring_index.sv $(FORMAL_DIR)/advance.mk
	$(call advance_copy,(w == 7 ? advance : advance & read_select[w]),(w == 7 ? advance : advance \& read_select[w]))

ADVANCE_INPUTS := $(RELEASE_MODELS) $(addprefix $(ROOT)/rtl/tile/,line_ring.sv ring_index.sv)

$(foreach task,$(ADVANCE_TASKS),$(MUTANT_WORK)/$(task)/design.json): $(MUTANT_WORK)/%/design.json: $(ADVANCE_INPUTS) \
  $(MUTANT_WORK)/ring_index_mutant.sv $(MUTANT_WORK)/ring_index_stray.sv $(FORMAL_DIR)/advance_miter.sv $(FORMAL_DIR)/ungate.py
	mkdir -p $(@D)
	$(SLANG) -l $(@D)/flatten.log -p "read_slang --no-implicit-memories \
	  -G FILLED_ONLY=$(call advance_field,$*,2) -G INVARIANTS=$(call advance_field,$*,3) \
	  $(ADVANCE_INPUTS) $(MUTANT_WORK)/ring_index_$(call advance_field,$*,1).sv $(FORMAL_DIR)/advance_miter.sv \
	  --top advance_miter; $(FLATTEN); write_json $(@D)/flat.json" > /dev/null
	python3 $(FORMAL_DIR)/ungate.py $(@D)/flat.json $@ advance_miter

# The proof passes only when induction decides it, a bad input only when BMC finds the read data
# apart.
.PHONY: $(addprefix formal-mutant-,$(ADVANCE_TASKS))
$(addprefix formal-mutant-,$(ADVANCE_TASKS)): formal-mutant-%: $(MUTANT_WORK)/%/design.json $(FORMAL_DIR)/advance_mutant.sby
	@cd $(FORMAL_DIR) && FORMAL_DESIGN=$(MUTANT_WORK)/$* sby -f -d $(MUTANT_WORK)/$*/proof advance_mutant.sby $(subst -,_,$*) \
	  > $(MUTANT_WORK)/$*/sby.log 2>&1; \
	status=$$?; \
	result=$$(grep -o 'DONE ([A-Z]*' $(MUTANT_WORK)/$*/sby.log | sed 's/DONE (//'); \
	seconds=$$(grep -o 'Elapsed clock time.*(\([0-9]*\))' $(MUTANT_WORK)/$*/sby.log | grep -o '([0-9]*)$$' | tr -d '()'); \
	failed=$$(grep -m 1 -o 'failed assertion.*' $(MUTANT_WORK)/$*/sby.log | sed -E 's/ at ([^ ]*\/)?([^ /]+):([0-9]+)[^ ]*/ at \2:\3/'); \
	$(if $(filter advance,$*), \
	  if [ $$status = 0 ] && [ "$$result" = PASS ]; then verdict="proved"; \
	  elif [ "$$result" = FAIL ]; then verdict="FAILED"; else verdict="NOT decided"; status=1; fi;, \
	  if [ $$status = 0 ] && ! grep -q 'failed assertion advance_miter.read_equal ' $(MUTANT_WORK)/$*/sby.log; then status=1; fi; \
	  if [ $$status = 0 ]; then verdict="fails as it must"; else verdict="FAILED"; fi;) \
	echo "mutant-$*: $$verdict (SBY $${result:-no result} in $${seconds:-?} s$${failed:+, $$failed})"; \
	exit $$status

formal-mutants: $(addprefix formal-mutant-,$(ADVANCE_TASKS))
