FORMAL_WORK ?= $(ROOT)/build/formal
FORMAL_DIR := $(ROOT)/tests/formal
FEEDER_RTL := $(addprefix $(ROOT)/rtl/,lib/clock_gate.sv top/reset_sync.sv top/axis_ingest.sv top/row_assembler.sv top/strip_feeder.sv top/subtree_terms.sv top/group_select.sv)
FEEDER_HARNESS := $(FORMAL_DIR)/feeder_miter.sv $(FORMAL_DIR)/mutate.py $(FORMAL_DIR)/ungate.py $(ROOT)/tests/models/icg.sv

# task: mutant, define, feeder index
FEEDER_TASKS := pre_done row_end pre_done_free row_end_short pre_done_lost
feeder_pre_done := pre_done none 4
feeder_row_end := row_end none 0
feeder_pre_done_free := pre_done FREE_PRE_FLUSH 4
feeder_row_end_short := row_end SHORT_RESET 0
feeder_pre_done_lost := pre_done_lost none 4
field = $(word $(2),$(feeder_$(1)))

# the flattened miter, with its clock gates as enables
$(foreach task,$(FEEDER_TASKS),$(FORMAL_WORK)/$(task)/design.json): $(FORMAL_WORK)/%/design.json: $(FEEDER_RTL) $(FEEDER_HARNESS)
	@$(call split_check,feeder-$*)
	mkdir -p $(@D)
	python3 $(FORMAL_DIR)/mutate.py --out $(@D) $(call field,$*,1) > /dev/null
	yosys -q -l $(@D)/flatten.log -p "$(if $(filter-out none,$(call field,$*,2)),read -define $(call field,$*,2);) \
	  read -formal $(FEEDER_RTL) $(ROOT)/tests/models/icg.sv $(@D)/$(call field,$*,1).sv $(FORMAL_DIR)/feeder_miter.sv; \
	  chparam -set INDEX $(call field,$*,3) -set SPLIT $(FORMAL_SPLIT) feeder_miter; prep -top feeder_miter; flatten; opt_clean; \
	  write_json $(@D)/flat.json" > /dev/null
	python3 $(FORMAL_DIR)/ungate.py $(@D)/flat.json $@ feeder_miter

# a proof passes only when decided, a bad input only when it fails
.PHONY: formal formal-feeder $(addprefix formal-feeder-,$(FEEDER_TASKS))
$(addprefix formal-feeder-,$(FEEDER_TASKS)): formal-feeder-%: $(FORMAL_WORK)/%/design.json
	cd $(FORMAL_DIR) && FORMAL_WORK=$(FORMAL_WORK) sby -f -d $(FORMAL_WORK)/$*/proof feeder.sby $* > $(FORMAL_WORK)/$*/sby.log 2>&1; \
	  status=$$?; grep -E 'summary: (engine|  failed)|DONE' $(FORMAL_WORK)/$*/sby.log | sed 's/^.*\] /$*: /'; exit $$status

formal-feeder: $(addprefix formal-feeder-,$(FEEDER_TASKS))
formal: formal-feeder

# Release 1.2's tile against release 1.1's, whose RTL is that of the commit below. Its modules
# are renamed to NAME_reference. The open front end reads no implication in a concurrent
# assertion, so a one-cycle implication is rewritten as a disjunction in every copy.
RELEASE_COMMIT := 722b18f
RELEASE_WORK := $(FORMAL_WORK)/release
RELEASE_RENAME := s/\b(thin_tile|tile_ctrl|thin_stage|skel_classify|defect_queue|clock_gate)\b/\1_reference/g
IMPLICATION := s/^( *)([a-z_]+) \|-> (.*)\);$$/\1!\2 || (\3));/
SLANG := yosys -q
FLATTEN := proc; dffunmap; opt_clean

# The classifier's reference takes the staircase plane term that release 1.8 added, so that its
# proofs compare the storage of the two releases and not that deliberate change of the function.
PLANE_TERM := s/| (ring\[7] \& ring\[8] \& ring\[1]));/| (ring[7] \& ring[8] \& ring[1]) | (ring == 8'b1101_1000) \
  | (ring == 8'b1000_1101) | (ring == 8'b0110_0011) | (ring == 8'b0011_0110));/

$(RELEASE_WORK)/reference/%.sv: $(FORMAL_DIR)/formal.mk
	mkdir -p $(@D)
	git -C $(ROOT) show $(RELEASE_COMMIT):rtl/$(if $(filter clock_gate,$*),lib,tile)/$*.sv > $@.git
	sed -E -e '$(RELEASE_RENAME)' -e '$(IMPLICATION)' $@.git > $@.tmp
	$(if $(filter skel_classify,$*),sed -i "$(PLANE_TERM)" $@.tmp)
	grep -q '^module $*_reference ' $@.tmp
	! grep -q -e '|->' $@.tmp
	test $$(grep -c "ring == 8'b1101_1000" $@.tmp) -eq $(if $(filter skel_classify,$*),1,0)
	mv $@.tmp $@

$(RELEASE_WORK)/current/%.sv: $(ROOT)/rtl/tile/%.sv $(FORMAL_DIR)/formal.mk
	mkdir -p $(@D)
	sed -E -e '$(IMPLICATION)' $< > $@.tmp
	! grep -q -e '|->' $@.tmp
	mv $@.tmp $@

# bad inputs: the write index wraps after 13, so each ring runs one word short, and entry 3 is
# clocked by entry 4's write
$(RELEASE_WORK)/short/ring_index.sv: $(RELEASE_WORK)/current/ring_index.sv
	mkdir -p $(@D)
	test $$(grep -c "(index == BITS'(WORDS - 1))" $<) -eq 1
	sed -e "s/(index == BITS'(WORDS - 1))/(index >= BITS'(WORDS - 2))/" $< > $@

$(RELEASE_WORK)/crossed/defect_queue.sv: $(RELEASE_WORK)/current/defect_queue.sv
	mkdir -p $(@D)
	test $$(grep -c '(write_enable\[e\])' $<) -eq 1
	sed -e 's/(write_enable\[e\])/(write_enable[e == 3 ? 4 : e])/' $< > $@

RELEASE_MODELS := $(ROOT)/rtl/lib/clock_gate.sv $(ROOT)/tests/models/icg.sv

# Ring proofs, one per unit: stage1 to stage7 (PASS) and classify. A related start puts the new
# unit in the state that stands for the old one's and compares every output; a fill start frees
# both and compares the storage and taps once filled. A short task runs on the short ring.
RING_UNITS := stage1 stage2 stage3 stage4 stage5 stage6 stage7 classify
RING_TASKS := $(foreach unit,$(RING_UNITS),$(foreach start,related fill,$(unit)-$(start) $(unit)-$(start)-short))
ring_unit = $(word 1,$(subst -, ,$(1)))
ring_start = $(word 2,$(subst -, ,$(1)))
ring_short = $(filter short,$(word 3,$(subst -, ,$(1))))
ring_top = $(if $(filter classify,$(call ring_unit,$(1))),classify_miter,stage_miter)
ring_index = $(RELEASE_WORK)/$(if $(call ring_short,$(1)),short,current)/ring_index.sv
ring_sources = $(if $(filter classify,$(call ring_unit,$(1))), \
  $(RELEASE_WORK)/reference/skel_classify.sv $(RELEASE_WORK)/current/skel_classify.sv $(FORMAL_DIR)/classify_miter.sv, \
  $(RELEASE_WORK)/reference/thin_stage.sv $(RELEASE_WORK)/current/thin_stage.sv $(FORMAL_DIR)/stage_miter.sv)
ring_parameters = -G FREE_START=$(if $(filter fill,$(call ring_start,$(1))),1,0) \
  $(if $(filter classify,$(call ring_unit,$(1))),,-G PASS=$(patsubst stage%,%,$(call ring_unit,$(1))))

RING_INPUTS := $(RELEASE_MODELS) $(FORMAL_DIR)/ungate.py $(FORMAL_DIR)/stage_miter.sv $(FORMAL_DIR)/classify_miter.sv \
  $(addprefix $(RELEASE_WORK)/reference/,thin_stage.sv skel_classify.sv) \
  $(addprefix $(RELEASE_WORK)/current/,thin_stage.sv skel_classify.sv line_ring.sv ring_index.sv) \
  $(RELEASE_WORK)/short/ring_index.sv

$(foreach task,$(RING_TASKS),$(RELEASE_WORK)/ring/$(task)/design.json): $(RELEASE_WORK)/ring/%/design.json: $(RING_INPUTS)
	mkdir -p $(@D)
	$(SLANG) -l $(@D)/flatten.log -p "read_slang --no-implicit-memories $(call ring_parameters,$*) \
	  $(RELEASE_MODELS) $(RELEASE_WORK)/current/line_ring.sv $(call ring_index,$*) $(call ring_sources,$*) \
	  --top $(call ring_top,$*); $(FLATTEN); write_json $(@D)/flat.json" > /dev/null
	python3 $(FORMAL_DIR)/ungate.py $(@D)/flat.json $@ $(call ring_top,$*)

# Queue proof: both queues from reset, free inputs that never overflow them. The crossed task
# runs on the queue whose entry 3 takes entry 4's write.
QUEUE_TASKS := queue queue-crossed
QUEUE_INPUTS := $(RELEASE_MODELS) $(FORMAL_DIR)/ungate.py $(FORMAL_DIR)/queue_miter.sv \
  $(RELEASE_WORK)/reference/defect_queue.sv $(RELEASE_WORK)/current/defect_queue.sv $(RELEASE_WORK)/crossed/defect_queue.sv

$(foreach task,$(QUEUE_TASKS),$(RELEASE_WORK)/queue/$(task)/design.json): $(RELEASE_WORK)/queue/%/design.json: $(QUEUE_INPUTS)
	mkdir -p $(@D)
	$(SLANG) -l $(@D)/flatten.log -p "read_slang --no-implicit-memories $(RELEASE_MODELS) \
	  $(RELEASE_WORK)/reference/defect_queue.sv $(RELEASE_WORK)/$(if $(filter queue-crossed,$*),crossed,current)/defect_queue.sv \
	  $(FORMAL_DIR)/queue_miter.sv --top queue_miter; $(FLATTEN); write_json $(@D)/flat.json" > /dev/null
	python3 $(FORMAL_DIR)/ungate.py $(@D)/flat.json $@ queue_miter

# One verdict line per proof. SBY exits 0 only on a proof, or on a failure where one is expected.
release_proof = cd $(FORMAL_DIR) && FORMAL_DESIGN=$(1) sby -f -d $(1)/proof release.sby $(2) > $(1)/sby.log 2>&1; \
  status=$$?; \
  result=$$(grep -o 'DONE ([A-Z]*' $(1)/sby.log | sed 's/DONE (//'); \
  seconds=$$(grep -o 'Elapsed clock time.*(\([0-9]*\))' $(1)/sby.log | grep -o '([0-9]*)$$' | tr -d '()'); \
  failed=$$(grep -m 1 -o 'failed assertion.*' $(1)/sby.log | sed -E 's/ [^ ]+ at ([^ ]*\/)?([^ /]+):([0-9]+)[^ ]*/ at \2:\3/'); \
  if [ $$status = 0 ]; then verdict="$(if $(findstring short,$(2))$(findstring crossed,$(2)),fails as it must,proved)"; \
  else verdict="FAILED"; fi; \
  echo "$(3): $$verdict (SBY $${result:-no result} in $${seconds:-?} s$${failed:+, $$failed})"; \
  exit $$status

.PHONY: formal-ring formal-queue $(addprefix formal-ring-,$(RING_TASKS)) $(addprefix formal-,$(QUEUE_TASKS))
$(addprefix formal-ring-,$(RING_TASKS)): formal-ring-%: $(RELEASE_WORK)/ring/%/design.json
	@$(call release_proof,$(RELEASE_WORK)/ring/$*,$(call ring_start,$*)$(if $(call ring_short,$*),_short),ring-$*)

$(addprefix formal-,$(QUEUE_TASKS)): formal-%: $(RELEASE_WORK)/queue/%/design.json
	@$(call release_proof,$(RELEASE_WORK)/queue/$*,$(subst -,_,$*),$*)

formal-ring: $(addprefix formal-ring-,$(RING_TASKS))
formal-queue: $(addprefix formal-,$(QUEUE_TASKS))
formal: formal-ring formal-queue

# Whole-tile miter, outside make formal. PDR tries to decide it while BMC runs beside it on the
# tile and on a tile of one stage, whose records come out after fewer steps, and a cover shows
# that the input rules admit frames. An undecided miter fails the target, whatever depth BMC
# reached.
TILE_WORK := $(RELEASE_WORK)/tile
TILE_SIZES := full small
tile_stages = $(if $(filter small,$(1)),1,7)
TILE_INPUTS := $(RELEASE_MODELS) $(FORMAL_DIR)/tile_miter.sv \
  $(addprefix $(RELEASE_WORK)/reference/,thin_tile.sv tile_ctrl.sv thin_stage.sv skel_classify.sv defect_queue.sv clock_gate.sv) \
  $(addprefix $(RELEASE_WORK)/current/,thin_tile.sv tile_ctrl.sv thin_stage.sv skel_classify.sv defect_queue.sv line_ring.sv ring_index.sv)

$(foreach size,$(TILE_SIZES),$(TILE_WORK)/$(size)/design.json): $(TILE_WORK)/%/design.json: $(TILE_INPUTS) $(FORMAL_DIR)/ungate.py
	mkdir -p $(@D)
	$(SLANG) -l $(@D)/flatten.log -p "read_slang --no-implicit-memories -G STAGES=$(call tile_stages,$*) \
	  $(TILE_INPUTS) --top tile_miter; $(FLATTEN); write_json $(@D)/flat.json" > /dev/null
	python3 $(FORMAL_DIR)/ungate.py $(@D)/flat.json $@ tile_miter

.PHONY: formal-tile-miter
formal-tile-miter: $(foreach size,$(TILE_SIZES),$(TILE_WORK)/$(size)/design.json)
	@cd $(FORMAL_DIR) && for task in prove deep small reach; do \
	  TILE_WORK=$(TILE_WORK) sby -f -d $(TILE_WORK)/proof-$$task tile.sby $$task > $(TILE_WORK)/$$task.log 2>&1 & \
	done; wait
	@python3 $(FORMAL_DIR)/tile_verdict.py $(TILE_WORK)

# Survivor of the tile's mutant draw: in stage 4, bit 1 of east stuck at 1 inside &east. Both
# copies start from equal states in which every stored word is a legal code, and the proof shows
# that the words stay legal under legal inputs and the outputs stay equal. The any-start task lets
# the word at east's position start with any value and must fail on the outputs.
MUTANT_WORK := $(FORMAL_WORK)/mutant
MUTANT_TASKS := east east-any-start
EAST_ORIGINAL := middle[5] = (&east) & ~right_edge;
EAST_MUTANT := (&{east[2], 1'b1, east[0]})

# the mutant copy, with the line's width checked as 3 for stage 4
$(MUTANT_WORK)/thin_stage_mutant.sv: $(ROOT)/rtl/tile/thin_stage.sv $(FORMAL_DIR)/formal.mk
	mkdir -p $(@D)
	test $$(grep -c -F '$(EAST_ORIGINAL)' $<) -eq 1
	test $$(grep -c -F '(&east)' $<) -eq 1
	test $$(grep -c -F 'localparam int WIDTH = PASS >= 4 ? 3 : PASS >= 2 ? 2 : 1;' $<) -eq 1
	test $$(grep -c '^module thin_stage ' $<) -eq 1
	sed -e "s/(&east)/(\&{east[2], 1'b1, east[0]})/" -e 's/^module thin_stage /module thin_stage_mutant /' $< > $@.tmp
	test $$(grep -c -F "$(EAST_MUTANT) & ~right_edge;" $@.tmp) -eq 1
	! grep -q -F '(&east)' $@.tmp
	mv $@.tmp $@

MUTANT_INPUTS := $(RELEASE_MODELS) $(addprefix $(ROOT)/rtl/tile/,line_ring.sv ring_index.sv thin_stage.sv) \
  $(MUTANT_WORK)/thin_stage_mutant.sv $(FORMAL_DIR)/east_mutant_miter.sv

$(foreach task,$(MUTANT_TASKS),$(MUTANT_WORK)/$(task)/design.json): $(MUTANT_WORK)/%/design.json: $(MUTANT_INPUTS) $(FORMAL_DIR)/ungate.py
	mkdir -p $(@D)
	$(SLANG) -l $(@D)/flatten.log -p "read_slang --no-implicit-memories -G LEGAL_START=$(if $(filter east-any-start,$*),0,1) \
	  $(MUTANT_INPUTS) --top east_mutant_miter; $(FLATTEN); write_json $(@D)/flat.json" > /dev/null
	python3 $(FORMAL_DIR)/ungate.py $(@D)/flat.json $@ east_mutant_miter

# An undecided proof fails. The bad input passes only when BMC finds the outputs apart.
.PHONY: formal-mutants $(addprefix formal-mutant-,$(MUTANT_TASKS))
$(addprefix formal-mutant-,$(MUTANT_TASKS)): formal-mutant-%: $(MUTANT_WORK)/%/design.json
	@cd $(FORMAL_DIR) && FORMAL_DESIGN=$(MUTANT_WORK)/$* sby -f -d $(MUTANT_WORK)/$*/proof mutant.sby $(subst -,_,$*) \
	  > $(MUTANT_WORK)/$*/sby.log 2>&1; \
	status=$$?; \
	result=$$(grep -o 'DONE ([A-Z]*' $(MUTANT_WORK)/$*/sby.log | sed 's/DONE (//'); \
	seconds=$$(grep -o 'Elapsed clock time.*(\([0-9]*\))' $(MUTANT_WORK)/$*/sby.log | grep -o '([0-9]*)$$' | tr -d '()'); \
	failed=$$(grep -m 1 -o 'failed assertion.*' $(MUTANT_WORK)/$*/sby.log | sed -E 's/ [^ ]+ at ([^ ]*\/)?([^ /]+):([0-9]+)[^ ]*/ at \2:\3/'); \
	$(if $(filter east-any-start,$*), \
	  if [ $$status = 0 ] && ! grep -q 'failed assertion east_mutant_miter.outputs_equal ' $(MUTANT_WORK)/$*/sby.log; then status=1; fi; \
	  if [ $$status = 0 ]; then verdict="fails as it must"; else verdict="FAILED"; fi;, \
	  if [ $$status = 0 ] && [ "$$result" = PASS ]; then verdict="proved"; \
	  elif [ "$$result" = FAIL ]; then verdict="FAILED"; else verdict="NOT decided"; status=1; fi;) \
	echo "mutant-$*: $$verdict (SBY $${result:-no result} in $${seconds:-?} s$${failed:+, $$failed})"; \
	exit $$status

formal-mutants: $(addprefix formal-mutant-,$(MUTANT_TASKS))
formal: formal-mutants
include $(FORMAL_DIR)/advance.mk

# The selection trees' cut level, set in the top for every feeder. Each proof of the tree reads it
# here and checks that exactly one value was found.
FORMAL_SPLIT ?= $(shell sed -n -E 's/^ *localparam int SPLIT = ([0-9]+);$$/\1/p' $(ROOT)/rtl/top/merlot_aoi.sv)
split_check = case "$(FORMAL_SPLIT)" in [1-7]) ;; *) echo "$(1): FAILED (SPLIT '$(FORMAL_SPLIT)' in merlot_aoi.sv)"; exit 1;; esac
formal_subtrees = $$(( (130 + (1 << $(FORMAL_SPLIT)) - 1) >> $(FORMAL_SPLIT) ))

# copies of the RTL with checked substitutions; the term mutants change subtree 5
MUTANT_SUBTREE := 5
TREE_WORK := $(FORMAL_WORK)/tree
TREE_COPIES := swapped survivor next-term held-term
tree_copy_file = $(TREE_WORK)/$(1)/$(if $(filter %-term,$(1)),subtree_terms,group_select).sv

$(foreach copy,$(TREE_COPIES),$(call tree_copy_file,$(copy))): $(ROOT)/rtl/top/group_select.sv $(ROOT)/rtl/top/subtree_terms.sv \
  $(FORMAL_DIR)/rtl_copies.py
	python3 $(FORMAL_DIR)/rtl_copies.py --out $(@D) --subtree $(MUTANT_SUBTREE) $(notdir $(@D)) > /dev/null

$(TREE_WORK)/release-1.3/group_select.sv: $(FORMAL_DIR)/formal.mk
	mkdir -p $(@D)
	git -C $(ROOT) show $(top_commit_1.3):rtl/top/group_select.sv > $@.tmp
	grep -q '^module group_select ' $@.tmp
	mv $@.tmp $@

# Tree with the terms of its own index against the part-select it replaced, over all 256 indices.
# A bad input passes only when SAT finds an index that its change reaches: 2 or 3 for the swapped
# node, 16 for the survivor and one in subtree 5 for the term that matches subtree 6.
tree_proof = $(call split_check,$(3)); \
  mkdir -p $(TREE_WORK)/$(1) && cd $(TREE_WORK)/$(1) && rm -f sat.log && start=$$(date +%s); \
  $(SLANG) -l sat.log -p "read_slang -G SPLIT=$(FORMAL_SPLIT) $(2) $(FORMAL_DIR)/tree_terms.sv $(FORMAL_DIR)/tree_reference.sv \
    --top group_select_terms --top group_select_reference; \
    proc; opt_clean; miter -equiv -flatten -make_outputs group_select_reference group_select_terms miter; \
    hierarchy -top miter; sat -verify -prove trigger 0 -show-inputs miter" > /dev/null 2>&1; \
  status=$$?; seconds=$$(( $$(date +%s) - start )); \
  result=$$(grep -m 1 -o 'SAT proof finished.*' sat.log); \
  select=$$(grep -m 1 -E '^ +\\in_select ' sat.log | awk '{print $$(NF - 2)}'); \
  $(if $(4), \
    if [ $$status != 0 ] && echo "$$result" | grep -q 'model found: FAIL' && [ -n "$$select" ] && $(4); then \
      verdict="fails as it must"; status=0; \
    else verdict="FAILED"; status=1; fi;, \
    if [ $$status = 0 ] && echo "$$result" | grep -q 'no model found: SUCCESS'; then verdict="proved"; else verdict="FAILED"; status=1; fi;) \
  echo "$(3): $$verdict (SPLIT $(FORMAL_SPLIT), $${result:-no result}, $$seconds s$${select:+, select $$select})"; \
  exit $$status

TREE_SOURCES := $(ROOT)/rtl/top/group_select.sv $(ROOT)/rtl/top/subtree_terms.sv
TREE_HARNESS := $(FORMAL_DIR)/tree_terms.sv $(FORMAL_DIR)/tree_reference.sv

.PHONY: formal-tree formal-tree-bad formal-tree-survivor formal-tree-term-bad
formal-tree: $(TREE_SOURCES) $(TREE_HARNESS)
	@$(call tree_proof,equal,$(TREE_SOURCES),tree)

formal-tree-bad: $(call tree_copy_file,swapped) $(TREE_HARNESS)
	@$(call tree_proof,swapped,$(call tree_copy_file,swapped) $(ROOT)/rtl/top/subtree_terms.sv,tree-bad,[ $$(( select >> 1 )) = 1 ])

formal-tree-survivor: $(call tree_copy_file,survivor) $(TREE_HARNESS)
	@$(call tree_proof,survivor,$(call tree_copy_file,survivor) $(ROOT)/rtl/top/subtree_terms.sv,tree-survivor,[ $$select = 16 ])

formal-tree-term-bad: $(call tree_copy_file,next-term) $(TREE_HARNESS)
	@$(call tree_proof,next-term,$(ROOT)/rtl/top/group_select.sv $(call tree_copy_file,next-term),tree-term-bad,[ $$(( select >> $(FORMAL_SPLIT) )) = $(MUTANT_SUBTREE) ])

# Isolation of the gated subtrees: for each subtree s that is not indexed, its gated selects are
# zero, and its nodes at levels 1 to SPLIT are the same in two trees whose indices differ in bits 0
# to SPLIT-1 only. Each of the two properties is proved by SAT for each subtree. Release 1.3's tree
# has no gated selects, so only its nodes are asked for, and every subtree must move there. With
# subtree 5's term held at 1, both properties must fail for subtree 5 and hold for every other.
isolation_proof = $(call split_check,$(3)); \
  mkdir -p $(TREE_WORK)/$(1) && cd $(TREE_WORK)/$(1) && rm -f isolation.log && start=$$(date +%s); \
  proofs=""; \
  for subtree in $$(seq 0 $$(( $(formal_subtrees) - 1 ))); do \
    $(if $(filter plain,$(4)),:,proofs="$$proofs sat -prove gated_zero[$$subtree] 1 isolation_miter;"); \
    proofs="$$proofs sat -prove nodes_still[$$subtree] 1 isolation_miter;"; \
  done; \
  $(SLANG) -l isolation.log -p "read_slang -G SPLIT=$(FORMAL_SPLIT) -G GATED=$(if $(filter plain,$(4)),0,1) $(2) \
    $(FORMAL_DIR)/isolation_miter.sv --top isolation_miter; proc; opt_clean; $$proofs" > /dev/null 2>&1 \
    || { echo "$(3): FAILED (yosys stopped, see $(TREE_WORK)/$(1)/isolation.log)"; exit 1; }; \
  python3 $(FORMAL_DIR)/isolation_verdict.py isolation.log $(3) $(formal_subtrees) $$(( $$(date +%s) - start )) $(4)

.PHONY: formal-isolation formal-isolation-release formal-isolation-bad
formal-isolation: $(TREE_SOURCES) $(FORMAL_DIR)/isolation_miter.sv $(FORMAL_DIR)/isolation_verdict.py
	@$(call isolation_proof,isolation,$(TREE_SOURCES),isolation,proved)

formal-isolation-release: $(TREE_WORK)/release-1.3/group_select.sv $(FORMAL_DIR)/isolation_miter.sv $(FORMAL_DIR)/isolation_verdict.py
	@$(call isolation_proof,release-1.3,$(TREE_WORK)/release-1.3/group_select.sv,isolation-release,plain)

formal-isolation-bad: $(call tree_copy_file,held-term) $(FORMAL_DIR)/isolation_miter.sv $(FORMAL_DIR)/isolation_verdict.py
	@$(call isolation_proof,held-term,$(ROOT)/rtl/top/group_select.sv $(call tree_copy_file,held-term),isolation-bad,$(MUTANT_SUBTREE))

formal: formal-tree formal-tree-bad formal-tree-survivor formal-tree-term-bad
formal: formal-isolation formal-isolation-release formal-isolation-bad

# top against releases 1.2 to 1.5, the tile and the record merge black boxes in all
TOP_WORK := $(FORMAL_WORK)/top
TOP_RELEASES := 1.2 1.3 1.4 1.5
top_commit_1.2 := 3a7cd31
top_commit_1.3 := eca7415
top_commit_1.4 := 76c4e93
top_commit_1.5 := 3dcd1a1
top_modules_1.2 := merlot_aoi axis_ingest cfg_regs row_assembler strip_feeder record_merge reset_sync clock_gate
top_modules_1.3 := $(top_modules_1.2) group_select
top_modules_1.4 := $(top_modules_1.3) subtree_terms
top_modules_1.5 := $(top_modules_1.4)
top_reference = $(foreach module,$(top_modules_$(1)),$(TOP_WORK)/reference/$(1)/$(module).sv)
TOP_RENAME := s/\b(merlot_aoi|axis_ingest|cfg_regs|row_assembler|strip_feeder|group_select|subtree_terms|record_merge|reset_sync|clock_gate)\b/\1_reference/g
TOP_SOURCES := $(sort $(wildcard $(ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(ROOT)/rtl/top/*.sv))
TILE_SOURCES := $(sort $(wildcard $(ROOT)/rtl/tile/*.sv))
TOP_MODELS := $(ROOT)/tests/models/icg.sv

# release 1.4's row assembler and feeder come from its copy without term registers, made below
TOP_ASSUMED_1.4 := $(TOP_WORK)/reference/1.4/row_assembler.sv $(TOP_WORK)/reference/1.4/strip_feeder.sv

$(filter-out $(TOP_ASSUMED_1.4),$(foreach release,$(TOP_RELEASES),$(call top_reference,$(release)))): $(FORMAL_DIR)/formal.mk
	mkdir -p $(@D)
	git -C $(ROOT) show $(top_commit_$(notdir $(@D))):rtl/$(if $(filter clock_gate.sv,$(@F)),lib,top)/$(@F) > $@.git
	sed -E -e '$(TOP_RENAME)' $@.git > $@.tmp
	grep -q '^module $(basename $(@F))_reference ' $@.tmp
	mv $@.tmp $@

# Each feeder's term register and the slot's term register of each feeder hold the terms of the
# index registers loaded beside them. The induction shows it, from any state, after a cycle in
# domain reset and across every step that starts where it holds. The equivalence then runs on a
# copy of the RTL that reads the terms of the index registers in place of the term registers,
# which are removed with their loads, and pairs every other register with its namesake in
# releases 1.2 to 1.4. Together they are sound: whatever the inputs, the invariant holds in every
# state after the first domain reset cycle, in such a state the copy gives the RTL's outputs and
# next states of every other register, and the copy's are the release's wherever the paired
# registers are equal. States before the first domain reset cycle are not covered, since the term registers
# may start with any value there.
#
# The slot registers terms only for the subtrees that a first index reaches, and its read terms
# of the subtrees above are tied to zero. The induction compares the read terms whole, with the
# zero part, against the terms of the offset register, and the copy reads those terms whole.
#
# Release 1.4 registers a slot term for every subtree, the one of subtree 8 loaded with zero.
# Its term registers are removed in the same way in a copy of its RTL, and the induction run on
# release 1.4's own RTL (top-terms-1.4) shows that invariant there. So the proof against release
# 1.4 covers two tops that each have had a domain reset cycle, from any pair of such states in
# which the registers paired by name are equal, whatever the inputs: the outputs and the paired
# registers' next states are equal. It does not cover a state of either top before its first
# domain reset cycle, nor the tile and the record merge, which are black boxes in both. The tile's
# RTL is compared by the tile proofs, and the record merge is proved on its own by the merge
# proofs, not against any release.
#
# Release 1.5's row assembler and feeder are those of the RTL, so both register the same terms.
# The proof against release 1.5 therefore runs on the RTL as it is, and pairs the term registers
# by name like every other register. It needs no invariant, and it covers every pair of states in
# which the paired registers are equal, those before the first domain reset cycle among them.
# The tile and the record merge are black boxes here too.
TOP_COPIES := $(TOP_WORK)/assumed/row_assembler.sv $(TOP_WORK)/assumed/strip_feeder.sv
TOP_ASSUMED := $(filter-out %/row_assembler.sv %/strip_feeder.sv,$(TOP_SOURCES)) $(TOP_COPIES)
TOP_SWAPPED := $(filter-out %/group_select.sv,$(TOP_ASSUMED)) $(call tree_copy_file,swapped)

# The copy's term units take the index registers on their index ports, and a port's name may
# become the register's own name in the flattened top. These names are hidden, so that each
# register keeps its namesake in the releases.
TOP_HIDE := rename -hide w:*.u_index_terms.* w:*.u_read_terms.*;

$(TOP_COPIES) &: $(ROOT)/rtl/top/row_assembler.sv $(ROOT)/rtl/top/strip_feeder.sv $(FORMAL_DIR)/rtl_copies.py
	python3 $(FORMAL_DIR)/rtl_copies.py --out $(TOP_WORK)/assumed assumed > /dev/null

$(TOP_WORK)/current/strip_feeder.sv: $(ROOT)/rtl/top/strip_feeder.sv $(FORMAL_DIR)/rtl_copies.py
	python3 $(FORMAL_DIR)/rtl_copies.py --out $(@D) current > /dev/null

$(TOP_WORK)/slot-clocked/row_assembler.sv: $(ROOT)/rtl/top/row_assembler.sv $(FORMAL_DIR)/rtl_copies.py
	python3 $(FORMAL_DIR)/rtl_copies.py --out $(@D) slot-clocked > /dev/null

# release 1.4's RTL as it was, and its copy with modules renamed
TOP_SOURCES_1.4 := $(foreach module,$(top_modules_1.4),$(TOP_WORK)/source/1.4/rtl/$(if $(filter clock_gate,$(module)),lib,top)/$(module).sv)

$(TOP_WORK)/source/1.4/stamp: $(FORMAL_DIR)/formal.mk
	rm -rf $(@D) && mkdir -p $(@D)
	git -C $(ROOT) archive $(top_commit_1.4) rtl/lib rtl/top | tar -x -C $(@D)
	ls $(TOP_SOURCES_1.4) > /dev/null
	touch $@

$(TOP_ASSUMED_1.4) &: $(TOP_WORK)/source/1.4/stamp $(FORMAL_DIR)/rtl_copies.py
	python3 $(FORMAL_DIR)/rtl_copies.py --root $(TOP_WORK)/source/1.4 --out $(TOP_WORK)/assumed-1.4 assumed-1.4 > /dev/null
	mkdir -p $(TOP_WORK)/reference/1.4
	for module in row_assembler strip_feeder; do \
	  sed -E -e '$(TOP_RENAME)' $(TOP_WORK)/assumed-1.4/$$module.sv > $(TOP_WORK)/reference/1.4/$$module.sv.tmp && \
	  grep -q "^module $${module}_reference " $(TOP_WORK)/reference/1.4/$$module.sv.tmp && \
	  mv $(TOP_WORK)/reference/1.4/$$module.sv.tmp $(TOP_WORK)/reference/1.4/$$module.sv || exit 1; \
	done

# Term register induction, one SAT step each for the reset and the step, for the slot and the
# feeders, on the RTL and on release 1.4's. In the first bad input the feeders register the terms
# of the index they read, in the second the slot's term register loads on every clock.
TERM_TASKS := terms terms-1.4 terms-current terms-slot-clocked
term_sources_terms := $(TOP_SOURCES)
term_sources_terms-1.4 := $(TOP_SOURCES_1.4)
term_sources_terms-current := $(filter-out %/strip_feeder.sv,$(TOP_SOURCES)) $(TOP_WORK)/current/strip_feeder.sv
term_sources_terms-slot-clocked := $(filter-out %/row_assembler.sv,$(TOP_SOURCES)) $(TOP_WORK)/slot-clocked/row_assembler.sv
term_sources = $(term_sources_$(1))

$(foreach task,$(TERM_TASKS),$(TOP_WORK)/$(task)/design.json): $(TOP_WORK)/%/design.json: $(TOP_SOURCES) $(TILE_SOURCES) \
  $(TOP_MODELS) $(TOP_WORK)/current/strip_feeder.sv $(TOP_WORK)/slot-clocked/row_assembler.sv $(TOP_WORK)/source/1.4/stamp \
  $(FORMAL_DIR)/term_registers.sv $(FORMAL_DIR)/ungate.py
	mkdir -p $(@D)
	$(SLANG) -l $(@D)/flatten.log -p "read_slang --no-implicit-memories --ignore-assertions --allow-hierarchical-const \
	  --blackboxed-module thin_tile $(call term_sources,$*) $(TOP_MODELS) $(TILE_SOURCES) $(FORMAL_DIR)/term_registers.sv \
	  --top term_registers; proc; dffunmap; opt_clean; write_json $(@D)/flat.json" > /dev/null
	python3 $(FORMAL_DIR)/ungate.py $(@D)/flat.json $@ term_registers > /dev/null

TERM_SAT := sat -seq 2 -prove-skip 1
TERM_RESET := -set-at 1 domain_reset 1
TERM_HELD := -set-at 1 slot_held 8'hff -set-at 1 feeder_held 8'hff
TERM_PROOFS := read_json design.json; dffunmap; expose -evert t:thin_tile; select -assert-none t:thin_tile; \
  $(TERM_SAT) $(TERM_RESET) -prove slot_held 8'hff term_registers; \
  $(TERM_SAT) $(TERM_RESET) -prove feeder_held 8'hff term_registers; \
  $(TERM_SAT) $(TERM_HELD) -prove slot_held 8'hff term_registers; \
  $(TERM_SAT) $(TERM_HELD) -prove feeder_held 8'hff term_registers

# results in the order reset and step of the slot, then of the feeders
term_induction = cd $(TOP_WORK)/$(1) && rm -f induction.log && start=$$(date +%s); \
  yosys -q -l induction.log -p "$(TERM_PROOFS)" > /dev/null 2>&1; \
  status=$$?; seconds=$$(( $$(date +%s) - start )); \
  results=$$(grep -o 'SAT proof finished - .*' induction.log | sed -E 's/.*(SUCCESS|FAIL)!/\1/' | tr '\n' ' '); \
  set -- $$results; \
  figures="slot reset $${1:-none}, feeders reset $${2:-none}, slot step $${3:-none}, feeders step $${4:-none}"; \
  $(if $(filter terms-current,$(1)), \
    if [ $$status = 0 ] && [ $$# = 4 ] && [ "$$1 $$3 $$4" = "SUCCESS SUCCESS FAIL" ]; then verdict="fails as it must"; \
    else verdict="FAILED"; status=1; fi;, \
  $(if $(filter terms-slot-clocked,$(1)), \
    if [ $$status = 0 ] && [ "$$results" = "SUCCESS SUCCESS FAIL SUCCESS " ]; then verdict="fails as it must"; \
    else verdict="FAILED"; status=1; fi;, \
    if [ $$status = 0 ] && [ "$$results" = "SUCCESS SUCCESS SUCCESS SUCCESS " ]; then verdict="proved"; \
    else verdict="FAILED"; status=1; fi;)) \
  echo "$(2): $$verdict ($$figures, $$seconds s)"; \
  exit $$status

.PHONY: formal-top-terms formal-top-terms-1.4 formal-top-terms-bad formal-top-terms-slot-bad
formal-top-terms: $(TOP_WORK)/terms/design.json
	@$(call term_induction,terms,top-terms)

formal-top-terms-1.4: $(TOP_WORK)/terms-1.4/design.json
	@$(call term_induction,terms-1.4,top-terms-1.4)

formal-top-terms-bad: $(TOP_WORK)/terms-current/design.json
	@$(call term_induction,terms-current,top-terms-bad)

formal-top-terms-slot-bad: $(TOP_WORK)/terms-slot-clocked/design.json
	@$(call term_induction,terms-slot-clocked,top-terms-slot-bad)

# Every flip-flop outside the black boxes is kept, and the clock gates become their flip-flops'
# enables, so a changed enable shows as a changed next state. The record merge changed after
# release 1.5 and is proved on its own, so it is a black box in both tops (record_merge and
# record_merge_reference), and the counters of its wait check are not compared. The swapped tree
# runs against releases 1.2 and 1.4.
TOP_TASKS := release-1.2 release-1.3 release-1.4 release-1.5 swapped swapped-1.4
top_sources = $(if $(filter swapped%,$(1)),$(TOP_SWAPPED),$(if $(filter release-1.5,$(1)),$(TOP_SOURCES),$(TOP_ASSUMED)))
TOP_BOXES := --blackboxed-module thin_tile --blackboxed-module record_merge --blackboxed-module record_merge_reference
top_release = $(if $(filter swapped,$(1)),1.2,$(patsubst swapped-%,%,$(patsubst release-%,%,$(1))))

$(foreach task,$(TOP_TASKS),$(TOP_WORK)/$(task)/design.json): $(TOP_WORK)/%/design.json: $(TOP_ASSUMED) $(TOP_SOURCES) $(TILE_SOURCES) \
  $(foreach release,$(TOP_RELEASES),$(call top_reference,$(release))) $(TOP_MODELS) $(FORMAL_DIR)/ungate.py
	mkdir -p $(@D)
	$(SLANG) -l $(@D)/flatten.log -p "read_slang --no-implicit-memories --ignore-assertions $(TOP_BOXES) \
	  $(call top_sources,$*) $(call top_reference,$(call top_release,$*)) $(TOP_MODELS) \
	  $(TILE_SOURCES) --top merlot_aoi --top merlot_aoi_reference; proc; dffunmap; $(TOP_HIDE) setattr -set keep 1 t:\$$dff; opt_clean; \
	  write_json $(@D)/flat.json" > /dev/null
	python3 $(FORMAL_DIR)/ungate.py $(@D)/flat.json $(@D)/half.json merlot_aoi_reference
	python3 $(FORMAL_DIR)/ungate.py $(@D)/half.json $@ merlot_aoi

$(TOP_WORK)/swapped/design.json $(TOP_WORK)/swapped-1.4/design.json: $(call tree_copy_file,swapped)

# The pins of the tile and of the record merge become ports of both tops, so the tops are
# compared at rec_valid, rec_ready, rec_data and m_axis. The simple prover steps back through
# plain flip-flops only, so the enables go back into multiplexers, and its second step is each
# register's next state. The trees' kept nodes are left out of the name matching, because a
# gated subtree that is not indexed rests where release 1.3's subtree follows the index. Only the
# group chosen at the root must be equal. scan_en is held low in both tops: with it high every
# gate is open and the scan flip-flops take the chain, not the next state that the RTL gives, and
# release 1.8's gates of registers that load only at a row boundary or on a configuration packet
# would then let them load the RTL's next state where the earlier tops held theirs. The scan
# chains are checked by the own scan shift check.
TOP_EQUIV := read_json design.json; dffunmap; cd merlot_aoi; connect -set scan_en 1'b0; \
  cd merlot_aoi_reference; connect -set scan_en 1'b0; cd; expose -evert t:thin_tile t:record_merge t:record_merge_reference; \
  select -assert-none t:thin_tile t:record_merge t:record_merge_reference; \
  rename -hide w:*.u_select.tree; equiv_make merlot_aoi_reference merlot_aoi equiv; hierarchy -top equiv; write_json points.json; \
  equiv_simple -seq 2; equiv_status -assert

# a bad input passes only when the unproven points are all a feeder's chosen group
top_equiv = cd $(TOP_WORK)/$(1) && rm -f points.json equiv.log && start=$$(date +%s); \
  yosys -q -l equiv.log -p "$(TOP_EQUIV)" > /dev/null 2>&1; \
  status=$$?; seconds=$$(( $$(date +%s) - start )); \
  pairs=$$(python3 $(FORMAL_DIR)/top_pairs.py points.json equiv 2>&1) || { echo "$(2): FAILED ($$pairs)"; exit 1; }; \
  proven=$$(grep -o 'Of those cells.*' equiv.log | sed -E 's/Of those cells ([0-9]+) are proven and ([0-9]+) are unproven./\1 proven, \2 unproven/'); \
  unproven=$$(grep -m 1 -o 'Unproven .*' equiv.log | sed 's/^Unproven \$$equiv \$$auto[^ ]* //'); \
  others=$$(grep -o 'Unproven .*' equiv.log | grep -c -v -E 'u_feeder\.(group|pixels|u_select\.pixels)_gold'); \
  $(if $(filter swapped%,$(1)), \
    if [ $$status != 0 ] && [ -n "$$unproven" ] && [ "$$others" = 0 ]; then verdict="fails as it must"; status=0; \
    else verdict="FAILED"; status=1; fi;, \
    if [ $$status = 0 ] && [ -n "$$proven" ]; then verdict="proved"; else verdict="FAILED"; status=1; fi;) \
  echo "$(2): $$verdict ($$pairs, $${proven:-no status}, $$seconds s$${unproven:+, first unproven $$unproven})"; \
  exit $$status

.PHONY: formal-top-equiv formal-top-equiv-bad formal-top-equiv-1.4-bad $(addprefix formal-top-equiv-,$(TOP_RELEASES))
$(addprefix formal-top-equiv-,$(TOP_RELEASES)): formal-top-equiv-%: $(TOP_WORK)/release-%/design.json $(FORMAL_DIR)/top_pairs.py
	@$(call top_equiv,release-$*,top-equiv-$*)

formal-top-equiv: $(addprefix formal-top-equiv-,$(TOP_RELEASES))

formal-top-equiv-bad: $(TOP_WORK)/swapped/design.json $(FORMAL_DIR)/top_pairs.py
	@$(call top_equiv,swapped,top-equiv-bad)

formal-top-equiv-1.4-bad: $(TOP_WORK)/swapped-1.4/design.json $(FORMAL_DIR)/top_pairs.py
	@$(call top_equiv,swapped-1.4,top-equiv-1.4-bad)

formal: formal-top-terms formal-top-terms-1.4 formal-top-terms-bad formal-top-terms-slot-bad
formal: formal-top-equiv formal-top-equiv-bad formal-top-equiv-1.4-bad
include $(FORMAL_DIR)/term_bit.mk
include $(FORMAL_DIR)/merge.mk
