# Rumur models of the context protocol and of the lane's context loop

RUMUR_OUT := $(BUILD)/rumur
RUMUR_CHECK := bash model/rumur/check.sh
MESSAGES := model/rumur/messages.m
PIPELINE := model/rumur/pipeline.m

.PHONY: model model-faults

model:
	$(RUMUR_CHECK) $(MESSAGES) messages_slots pass $(RUMUR_OUT) $(THREADS) LANES=1 SLOTS=2 TAGS=1 DIRTY_CHOICES=2 LANE_TOGGLE=false DRAIN_CHECK=false
	$(RUMUR_CHECK) $(MESSAGES) messages_lanes pass $(RUMUR_OUT) $(THREADS) LANES=2 SLOTS=1 TAGS=1 DIRTY_CHOICES=1 LANE_TOGGLE=true DRAIN_CHECK=false
	$(RUMUR_CHECK) $(MESSAGES) messages_tags pass $(RUMUR_OUT) $(THREADS) LANES=1 SLOTS=1 TAGS=2 DIRTY_CHOICES=2 LANE_TOGGLE=true DRAIN_CHECK=true
	$(RUMUR_CHECK) $(MESSAGES) messages_drain pass $(RUMUR_OUT) $(THREADS) LANES=1 SLOTS=2 TAGS=1 DIRTY_CHOICES=1 LANE_TOGGLE=false DRAIN_CHECK=true
	$(RUMUR_CHECK) $(PIPELINE) pipeline pass $(RUMUR_OUT) $(THREADS)

# Each run must fail with the named error: the planted errors, a first beat
# that closes the open candidate only when it is accepted, the specification
# without the decisions of section Protocol models, the top without the two
# rules of a pending SELECT, a COMMIT that passes an INIT or COPY, and a
# dispatcher that judges a first beat by its epoch bit alone.
model-faults:
	$(RUMUR_CHECK) $(MESSAGES) planted_commit_stale "COMMIT from a changed start depth" $(RUMUR_OUT) $(THREADS) PLANT_COMMIT_STALE=true
	$(RUMUR_CHECK) $(MESSAGES) planted_select_skips_changed "candidate does not start from the depth its epoch loaded" $(RUMUR_OUT) $(THREADS) PLANT_SELECT_SKIPS_CHANGED=true
	$(RUMUR_CHECK) $(MESSAGES) planted_release_any_tag "refused command changes a slot or the stack" $(RUMUR_OUT) $(THREADS) TAGS=2 PLANT_RELEASE_ANY_TAG=true
	$(RUMUR_CHECK) $(PIPELINE) planted_no_bypass "read does not see the latest state of its context" $(RUMUR_OUT) $(THREADS) PLANT_NO_BYPASS=true
	$(RUMUR_CHECK) $(PIPELINE) planted_keep_dirty "new candidate sees the previous candidate's state" $(RUMUR_OUT) $(THREADS) PLANT_KEEP_DIRTY=true
	$(RUMUR_CHECK) $(PIPELINE) planted_early_result "readout dirty bit wrong" $(RUMUR_OUT) $(THREADS) PLANT_EARLY_RESULT=true
	$(RUMUR_CHECK) $(MESSAGES) close_on_accept "the block drains" $(RUMUR_OUT) $(THREADS) SLOTS=1 LANE_TOGGLE=true DRAIN_CHECK=true CLOSE_ON_PRESENT=false
	$(RUMUR_CHECK) $(MESSAGES) written_release_during_commit "readout of a slot that is not held" $(RUMUR_OUT) $(THREADS) COMMIT_CLAIMS_SLOT=false
	$(RUMUR_CHECK) $(MESSAGES) written_start_after_write "COMMIT from a changed start depth" $(RUMUR_OUT) $(THREADS) START_STALE=false
	$(RUMUR_CHECK) $(MESSAGES) written_lane_clock_stopped "candidate does not start from the depth its epoch loaded" $(RUMUR_OUT) $(THREADS) LANES=2 SLOTS=1 LANE_TOGGLE=true LANE_CLOCK_ON_REQUEST=false
	$(RUMUR_CHECK) $(MESSAGES) written_current_epoch_select "first beat that waited for its SELECT is left behind" $(RUMUR_OUT) $(THREADS) CURRENT_EPOCH_PLACED=false
	$(RUMUR_CHECK) $(MESSAGES) written_commit_behind_select "COMMIT overtakes a SELECT of its depth" $(RUMUR_OUT) $(THREADS) COMMIT_WAITS_FOR_SELECT=false
	$(RUMUR_CHECK) $(MESSAGES) written_commit_passes_copy "COMMIT overtakes an INIT or COPY" $(RUMUR_OUT) $(THREADS) COMMIT_KEEPS_ORDER=false
	$(RUMUR_CHECK) $(MESSAGES) written_epoch_bit_only "first beat placed before its epoch" $(RUMUR_OUT) $(THREADS) EPOCH_COUNTS_SELECTS=false
