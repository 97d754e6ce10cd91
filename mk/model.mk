# MURPHI MODELS

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
RUMUR := rumur

# The explicit rules below would otherwise become the default goal of a
# Makefile that includes this file ahead of its own first target.
model_default_goal := $(.DEFAULT_GOAL)

.PHONY: model

# VERIFIERS
# Runs that must fail are checked on one thread, so the search is breadth
# first and the counterexample in the log is a shortest one. The bounce run
# and the timing runs must pass and search their whole state spaces on
# every thread.

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

model_variant_threads := 1
$(MODEL_BUILD)/variant/bounce.c: model_variant_threads := $(MODEL_THREADS)
$(MODEL_BUILD)/variant/late_grant.c: model_variant_threads := $(MODEL_THREADS)
$(MODEL_BUILD)/variant/word0_together.c: model_variant_threads := $(MODEL_THREADS)
$(MODEL_BUILD)/variant/borrowers_together.c: model_variant_threads := $(MODEL_THREADS)
$(MODEL_BUILD)/variant/dry_after_reset.c: model_variant_threads := $(MODEL_THREADS)

$(MODEL_BUILD)/variant/%.c: $(MODEL_BUILD)/variant/%.m
	$(RUMUR) --threads $(model_variant_threads) --colour off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/variant/%.c

# BROKEN VARIANTS
# Each one turns a single switch of the model off. The cmp fails the build
# when the switch line is not found, instead of checking the intact model.

define model_variant
$(MODEL_BUILD)/variant/$(1).m: $(MODEL_SOURCE)/$(2).m
	@mkdir -p $$(@D)
	sed 's/^  $(3): true;/  $(3): false;/' $$< > $$@.new
	! cmp -s $$< $$@.new
	mv $$@.new $$@
endef

$(eval $(call model_variant,reset_keeps_request,slot_ownership,RESET_FREES_REQUEST))
$(eval $(call model_variant,count_stays_on_old_port,slot_ownership,ENQUEUE_MOVES_COUNT))
$(eval $(call model_variant,ignored_admission_keeps_count,slot_ownership,IGNORED_ADMISSION_RELEASES_COUNT))
$(eval $(call model_variant,no_borrow,slot_ownership,BORROW_AT_WORD0))
$(eval $(call model_variant,lend_open_frame,slot_ownership,LEND_ONLY_EMPTY_SLOTS))
$(eval $(call model_variant,no_descriptor_bypass,queue_pipeline,DESCRIPTOR_BYPASS))
$(eval $(call model_variant,no_next_bypass,queue_pipeline,NEXT_BYPASS))

# TIMING AND TRAFFIC RUNS
# These keep the design intact and change what the lanes and the free list
# may do. They must pass, except the two with late grants (late_grant and
# dry_after_reset), which are listed misses. Both fail on a lender that
# meets word 0 before its new grant while a slot that another writer's
# refused frame has just freed waits in the pool. The interface note leaves
# that outcome free (a slot freed while a frame's slot check is pending),
# but the model has no time and counts every slot in the pool against the
# drop, except those freed while the dropping writer itself was late.
$(eval $(call model_variant,late_grant,slot_ownership,GRANT_BEFORE_WORD0))
$(eval $(call model_variant,word0_together,slot_ownership,WORD0_APART))

# A run with other constants. Every setting must change one line.
model_settings = $(foreach setting,$(1),-e 's/^  $(word 1,$(subst =, ,$(setting))): [^;]*;/  $(word 1,$(subst =, ,$(setting))): $(word 2,$(subst =, ,$(setting)));/')

define model_scenario
$(MODEL_BUILD)/variant/$(1).m: $(MODEL_SOURCE)/$(2).m
	@mkdir -p $$(@D)
	sed $$(call model_settings,$(3)) $$< > $$@.new
	test $$$$(diff $$< $$@.new | grep -c '^>') -eq $(words $(3))
	mv $$@.new $$@
endef

# Review row W8's case: three lanes bring frames in turn into a memory from
# which nothing leaves until traffic stops. It must pass.
model_bounce := FRAMES_LEAVE=false WRITERS=3 CONNECTIONS=1
$(eval $(call model_scenario,bounce,slot_ownership,$(model_bounce)))
$(eval $(call model_scenario,borrowers_together,slot_ownership,$(model_bounce) BORROWERS_APART=false))

# Each lending change turned off in the timing run that needs it
$(eval $(call model_scenario,word0_no_own_lend,slot_ownership,WORD0_APART=false LEND_AT_OWN_WORD0=false))
$(eval $(call model_scenario,one_lend_per_writer,slot_ownership,$(model_bounce) BORROWERS_APART=false LEND_BOTH_SLOTS=false))
$(eval $(call model_scenario,borrow_before_grant,slot_ownership,GRANT_BEFORE_WORD0=false BORROW_AFTER_FIRST_GRANT=false))

# Any grant late, even one asked for a frame time ahead, which the free
# list never is. The writer then misses its own grant, lending or not.
$(eval $(call model_scenario,slow_grant,slot_ownership,GRANT_BEFORE_WORD0=false GRANT_WITHIN_FRAME=false))

# A lane released onto a dry pool, whose window closes before its first
# grant. It has seen the pool dry, so it borrows as a granted writer does;
# without that rule its frame is refused beside a slot that another writer
# holds. Both runs fail first on the late-grant trace above, so neither
# shows the rule.
$(eval $(call model_scenario,dry_after_reset,slot_ownership,GRANT_BEFORE_WORD0=false WINDOW_UNTIL_GRANT=false))
$(eval $(call model_scenario,dry_pool_unseen,slot_ownership,GRANT_BEFORE_WORD0=false WINDOW_UNTIL_GRANT=false BORROW_AFTER_DRY_POOL=false))

# RUNS
# A run passes only on exit status 0 with "No error found". An unreached
# cover point counts as an error in the verifier.

define model_pass
	@timeout $(MODEL_SECONDS) $(1) > $(2) 2>&1; \
	status=$$?; \
	grep -E 'states, [0-9]+ rules fired' $(2) || true; \
	if [ $$status -eq 124 ]; then echo "FAIL $(2): over $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(2); then echo "FAIL $(2)"; exit 1; fi; \
	echo "PASS $(2)"
endef

define model_fail
	@timeout $(MODEL_SECONDS) $(1) > $(2) 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "FAIL $(2): over $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || grep -q 'No error found' $(2); then echo "FAIL $(2): run that must fail passed"; exit 1; fi; \
	if ! grep -F '$(3)' $(2); then echo "FAIL $(2): not the expected counterexample"; exit 1; fi; \
	echo "PASS $(2): counterexample found"
endef

# The eighteen runs share one recipe, so a parallel make never runs two
# verifiers at once and the thread budget holds.
model: \
		$(MODEL_BUILD)/slot_ownership.verifier \
		$(MODEL_BUILD)/queue_pipeline.verifier \
		$(MODEL_BUILD)/variant/bounce.verifier \
		$(MODEL_BUILD)/variant/late_grant.verifier \
		$(MODEL_BUILD)/variant/word0_together.verifier \
		$(MODEL_BUILD)/variant/borrowers_together.verifier \
		$(MODEL_BUILD)/variant/reset_keeps_request.verifier \
		$(MODEL_BUILD)/variant/count_stays_on_old_port.verifier \
		$(MODEL_BUILD)/variant/ignored_admission_keeps_count.verifier \
		$(MODEL_BUILD)/variant/no_borrow.verifier \
		$(MODEL_BUILD)/variant/lend_open_frame.verifier \
		$(MODEL_BUILD)/variant/word0_no_own_lend.verifier \
		$(MODEL_BUILD)/variant/one_lend_per_writer.verifier \
		$(MODEL_BUILD)/variant/borrow_before_grant.verifier \
		$(MODEL_BUILD)/variant/slow_grant.verifier \
		$(MODEL_BUILD)/variant/dry_after_reset.verifier \
		$(MODEL_BUILD)/variant/dry_pool_unseen.verifier \
		$(MODEL_BUILD)/variant/no_descriptor_bypass.verifier \
		$(MODEL_BUILD)/variant/no_next_bypass.verifier
	$(call model_pass,$(MODEL_BUILD)/slot_ownership.verifier,$(MODEL_BUILD)/slot_ownership.log)
	$(call model_pass,$(MODEL_BUILD)/queue_pipeline.verifier,$(MODEL_BUILD)/queue_pipeline.log)
	$(call model_pass,$(MODEL_BUILD)/variant/bounce.verifier,$(MODEL_BUILD)/variant/bounce.log)
	$(call model_fail,$(MODEL_BUILD)/variant/late_grant.verifier,$(MODEL_BUILD)/variant/late_grant.log,frame dropped for no slot while a slot holds no frame)
	$(call model_pass,$(MODEL_BUILD)/variant/word0_together.verifier,$(MODEL_BUILD)/variant/word0_together.log)
	$(call model_pass,$(MODEL_BUILD)/variant/borrowers_together.verifier,$(MODEL_BUILD)/variant/borrowers_together.log)
	$(call model_fail,$(MODEL_BUILD)/variant/reset_keeps_request.verifier,$(MODEL_BUILD)/variant/reset_keeps_request.log,invariant "every slot has exactly one owner" failed)
	$(call model_fail,$(MODEL_BUILD)/variant/count_stays_on_old_port.verifier,$(MODEL_BUILD)/variant/count_stays_on_old_port.log,invariant "occupancy equals the frames counted to each port" failed)
	$(call model_fail,$(MODEL_BUILD)/variant/ignored_admission_keeps_count.verifier,$(MODEL_BUILD)/variant/ignored_admission_keeps_count.log,invariant "occupancy equals the frames counted to each port" failed)
	$(call model_fail,$(MODEL_BUILD)/variant/no_borrow.verifier,$(MODEL_BUILD)/variant/no_borrow.log,frame dropped for no slot while a slot holds no frame)
	$(call model_fail,$(MODEL_BUILD)/variant/lend_open_frame.verifier,$(MODEL_BUILD)/variant/lend_open_frame.log,invariant "every slot has exactly one owner" failed)
	$(call model_fail,$(MODEL_BUILD)/variant/word0_no_own_lend.verifier,$(MODEL_BUILD)/variant/word0_no_own_lend.log,frame dropped for no slot while a slot holds no frame)
	$(call model_fail,$(MODEL_BUILD)/variant/one_lend_per_writer.verifier,$(MODEL_BUILD)/variant/one_lend_per_writer.log,frame dropped for no slot while a slot holds no frame)
	$(call model_fail,$(MODEL_BUILD)/variant/borrow_before_grant.verifier,$(MODEL_BUILD)/variant/borrow_before_grant.log,frame dropped for no slot while a slot holds no frame)
	$(call model_fail,$(MODEL_BUILD)/variant/slow_grant.verifier,$(MODEL_BUILD)/variant/slow_grant.log,frame dropped for no slot while a slot holds no frame)
	$(call model_fail,$(MODEL_BUILD)/variant/dry_after_reset.verifier,$(MODEL_BUILD)/variant/dry_after_reset.log,frame dropped for no slot while a slot holds no frame)
	$(call model_fail,$(MODEL_BUILD)/variant/dry_pool_unseen.verifier,$(MODEL_BUILD)/variant/dry_pool_unseen.log,frame dropped for no slot while a slot holds no frame)
	$(call model_fail,$(MODEL_BUILD)/variant/no_descriptor_bypass.verifier,$(MODEL_BUILD)/variant/no_descriptor_bypass.log,dequeue hit differs from the reference queue)
	$(call model_fail,$(MODEL_BUILD)/variant/no_next_bypass.verifier,$(MODEL_BUILD)/variant/no_next_bypass.log,dequeue took a next pointer that was never written)

.DEFAULT_GOAL := $(model_default_goal)
