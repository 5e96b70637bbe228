# Protocol models of the attribute buffer

BUILD ?= ../build/attr/model
THREADS ?= 2
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -std=c11 -O2 -mcx16
LDLIBS ?= -lpthread

MODELS := slot_protocol group_buffer group_three_slots group_four_slots

slot_protocol.from := slot_protocol.m
group_buffer.from := group_buffer.m

# Run the group buffer again with three slots of one beat in one group.
# Alternate reads of two slots then keep the macros busy while the third slot
# is written and read. With two slots a repeated read is answered from the
# held output, so no read ever finds a buffered copy.
group_three_slots.from := group_buffer.m
group_three_slots.size := s/SLOTS: 2;/SLOTS: 3;/; s/BEATS: 2;/BEATS: 1;/; s/GROUPS: 2;/GROUPS: 1;/

# A fourth slot can be written while two slots hold the macros and the third
# is read from the buffer, which fills the ring behind the forwarded entry.
# The run drops the liveness property and uses more threads to stay within
# the limit, because the liveness pass alone takes more than half an hour.
group_four_slots.from := group_buffer.m
group_four_slots.size := s/SLOTS: 2;/SLOTS: 4;/; s/BEATS: 2;/BEATS: 1;/; s/GROUPS: 2;/GROUPS: 1;/; \
                         /^liveness/,$$d
group_four_slots.threads := 8

# Each mutant breaks one rule of the design, and its model must report an error
MUTANTS := slot_no_hold slot_no_null_record slot_early_header \
           group_pending_no_ingress group_pending_no_station group_write_first \
           group_stale_hold group_reuse_any_slot group_no_forward \
           group_oldest_forward group_forward_takes_macros group_extra_credit \
           station_extra_credit group_early_refill

slot_no_hold.source := slot_protocol
slot_no_hold.edit := s/ & !path_holds(headers\[0\].slot)//

slot_no_null_record.source := slot_protocol
slot_no_null_record.edit := s/push_prim(h.slot, h.slot, false, true, false);/strip_valid := false;/

slot_early_header.source := slot_protocol
slot_early_header.edit := s/owned\[s\] \& all_filled(s) \&/owned[s] \&/

group_pending_no_ingress.source := group_three_slots
group_pending_no_ingress.edit := s/d.wr_pending\[dut.ingress\[i\].slot\] := true;//

group_pending_no_station.source := group_three_slots
group_pending_no_station.edit := s/d.wr_pending\[dut.station\[i\].slot\] := true;//

group_write_first.source := group_buffer
group_write_first.edit := s/return entry_count(g) > 0 \& !macro_read(g);/return entry_count(g) > 0;/

group_stale_hold.source := group_three_slots
group_stale_hold.edit := s/elsif drains\[g\] \& dut.group\[g\].held_valid \& .* then/elsif false then/

group_reuse_any_slot.source := group_buffer
group_reuse_any_slot.edit := s/ \& dut.group\[g\].held_slot = dut.rreq_mid.slot//

group_no_forward.source := group_three_slots
group_no_forward.edit := s/return read_hit(g) \& !any_match(g) \& !reuse(g);/return read_hit(g) \& !reuse(g);/; \
                         s/forward := any_match(g);/forward := false;/

group_oldest_forward.source := group_three_slots
group_oldest_forward.edit := s/newest := k;/return k;/

group_forward_takes_macros.source := group_three_slots
group_forward_takes_macros.edit := s/return read_hit(g) \& !any_match(g) \& !reuse(g);/return read_hit(g) \& !reuse(g);/

group_extra_credit.source := group_three_slots
group_extra_credit.edit := s/CREDITS: BUFFER_DEPTH;/CREDITS: BUFFER_DEPTH + 1;/

station_extra_credit.source := group_buffer
station_extra_credit.edit := s/STATION_CREDITS: STATION_DEPTH;/STATION_CREDITS: STATION_DEPTH + 1;/

group_early_refill.source := group_four_slots
group_early_refill.edit := s/has_credit\[g\] := dut.wcred_mid\[g\] > 0;/has_credit[g] := dut.wcred_mid[g] > 0 | drains[g];/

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
	$(RUMUR) --threads $(or $($*.threads),$(THREADS)) --output $@ $<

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
	@$(RUMUR) --threads $(or $($($*.source).threads),$(THREADS)) --quiet --output $(BUILD)/$*.c $(BUILD)/$*.m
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
