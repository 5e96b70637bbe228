# Protocol models of the attribute buffer

BUILD ?= ../build/attr/model
THREADS ?= 2
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -std=c11 -O2 -mcx16
LDLIBS ?= -lpthread

MODELS := slot_protocol group_buffer group_three_slots

slot_protocol.from := slot_protocol.m
group_buffer.from := group_buffer.m

# Run the group buffer again with three slots of one beat in one group and the
# RTL's four entries. Alternate reads of two slots then keep the macros busy
# while the third slot is written and read. With two slots a repeated read is
# answered from the held output, so no read ever finds a buffered copy.
group_three_slots.from := group_buffer.m
group_three_slots.size := s/SLOTS: 2;/SLOTS: 3;/; s/BEATS: 2;/BEATS: 1;/; \
                          s/GROUPS: 2;/GROUPS: 1;/; s/BUFFER_DEPTH: 2;/BUFFER_DEPTH: 4;/

# Each mutant breaks one rule of the design, and its model must report an error
MUTANTS := slot_no_hold slot_no_null_record slot_early_header \
           group_pending_accept_only group_no_forward group_oldest_forward \
           group_extra_credit group_write_first group_newest_drains \
           group_stale_hold group_reuse_over_buffer group_reuse_any_slot \
           group_forward_frees_macros

slot_no_hold.source := slot_protocol
slot_no_hold.edit := s/ & !path_holds(headers\[0\].slot)//

slot_no_null_record.source := slot_protocol
slot_no_null_record.edit := s/push_prim(h.slot, h.slot, false, true, false);/strip_valid := false;/

slot_early_header.source := slot_protocol
slot_early_header.edit := s/owned\[s\] \& all_filled(s) \&/owned[s] \&/

group_pending_accept_only.source := group_buffer
group_pending_accept_only.edit := s/d.wr_pending\[s\] := true;/d.wr_pending[s] := d.wr_pending[s];/

group_no_forward.source := group_three_slots
group_no_forward.edit := s/d.group\[g\].forward_hit := match_count > 0;/d.group[g].forward_hit := false;/

group_oldest_forward.source := group_three_slots
group_oldest_forward.edit := s/newest_match := i;/if match_count = 1 then newest_match := i; end;/

group_extra_credit.source := group_three_slots
group_extra_credit.edit := s/CREDITS: BUFFER_DEPTH;/CREDITS: BUFFER_DEPTH + 1;/

group_write_first.source := group_buffer
group_write_first.edit := s/drain\[g\] := dut.group\[g\].count > 0 \& !macro_read\[g\];/drain[g] := dut.group[g].count > 0;/

group_newest_drains.source := group_three_slots
group_newest_drains.edit := s/memory\[dut.group\[g\].entry\[0\].slot\] := dut.group\[g\].entry\[0\].fresh;/memory[dut.group[g].entry[dut.group[g].count - 1].slot] := dut.group[g].entry[dut.group[g].count - 1].fresh;/

group_stale_hold.source := group_buffer
group_stale_hold.edit := s/elsif drain\[g\] \& dut.group\[g\].held_valid \& .* then/elsif false then/

group_reuse_over_buffer.source := group_three_slots
group_reuse_over_buffer.edit := s/ \& match_count = 0;/;/

group_reuse_any_slot.source := group_buffer
group_reuse_any_slot.edit := s/ \& dut.group\[g\].held_slot = dut.rreq_mid.slot//

group_forward_frees_macros.source := group_three_slots
group_forward_frees_macros.edit := s/macro_read\[g\] := read_hit\[g\] \& !reuse\[g\];/macro_read[g] := read_hit[g] \& !reuse[g] \& match_count = 0;/

.PHONY: model mutants clean $(addprefix check-,$(MODELS)) $(addprefix mutant-,$(MUTANTS))
.SECONDARY:

model: $(addprefix check-,$(MODELS))

mutants: $(addprefix mutant-,$(MUTANTS))

$(BUILD):
	mkdir -p $@

.SECONDEXPANSION:

# Copy a model at its size, and check that the size edit applied
$(BUILD)/%.m: $$($$*.from) | $(BUILD)
	sed -e '$($*.size)' $< > $@
	@if [ -n '$($*.size)' ] && cmp -s $< $@; then \
	  echo "model $*: size edit did not apply"; rm -f $@; exit 1; \
	fi

# Generate the verifier and compile it
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

# Run a verifier under the time limit, and pass only a finished run without error
$(addprefix check-,$(MODELS)): check-%: $(BUILD)/%.bin
	@echo "model $*: checking"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E "states, .* rules fired" $(BUILD)/$*.log || true; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "model $*: FAIL (exit $$status, see $(BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "model $*: pass in $$((end - start)) s"

# Apply the mutant's edit, which must change the model, and expect an error
$(addprefix mutant-,$(MUTANTS)): mutant-%: $(BUILD)/$$($$*.source).m
	@echo "mutant $*: checking"
	@sed -e '$($*.edit)' $< > $(BUILD)/$*.m
	@if cmp -s $< $(BUILD)/$*.m; then \
	  echo "mutant $*: FAIL (edit did not apply)"; exit 1; \
	fi
	@$(RUMUR) --threads $(THREADS) --quiet --output $(BUILD)/$*.c $(BUILD)/$*.m
	@$(CC) $(CFLAGS) -o $(BUILD)/$*.bin $(BUILD)/$*.c $(LDLIBS)
	@timeout $(TIME_LIMIT) $(BUILD)/$*.bin > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -E "states, .* rules fired" $(BUILD)/$*.log || true; \
	if [ $$status -eq 1 ] && grep -q "error(s) found" $(BUILD)/$*.log; then \
	  echo "mutant $*: caught, $$(grep -m1 -E 'failed|deadlock|liveness' $(BUILD)/$*.log | sed 's/^[[:space:]]*//')"; \
	else \
	  echo "mutant $*: FAIL (not caught, exit $$status)"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
