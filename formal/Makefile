FORMAL := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
O ?= $(abspath $(FORMAL)../build/formal)

RUMUR ?= rumur
CC := cc
CFLAGS := -O2 -mcx16
LIMIT := 300

# configurations that must finish without an error
PASS := msg msg_late pipe pipe_split

msg_SOURCE := handover_msg.m
msg_late_SOURCE := handover_msg.m
msg_late_EDIT := -e 's/WINDOW : true/WINDOW : false/' -e 's/REPEAT_BIT : true/REPEAT_BIT : false/'
pipe_SOURCE := handover_pipe.m
pipe_split_SOURCE := handover_pipe.m
pipe_split_EDIT := -e 's/SPLIT_READ : false/SPLIT_READ : true/' -e 's/REPEAT_BIT : true/REPEAT_BIT : false/'

# configurations that must fail, each with the check it must trip
FAIL := msg_stale msg_stale_repeat msg_late_repeat msg_direct_late msg_no_take \
        pipe_split_repeat pipe_torn pipe_grad_from_set pipe_delta_from_set pipe_clear_wins

msg_stale_SOURCE := handover_msg.m
msg_stale_EDIT := -e 's/CLEAR_STORE : true/CLEAR_STORE : false/' -e 's/REPEAT_BIT : true/REPEAT_BIT : false/'
msg_stale_EXPECT := data: line of another frame

msg_stale_repeat_SOURCE := handover_msg.m
msg_stale_repeat_EDIT := -e 's/CLEAR_STORE : true/CLEAR_STORE : false/'
msg_stale_repeat_EXPECT := data: line of another frame

msg_late_repeat_SOURCE := handover_msg.m
msg_late_repeat_EDIT := -e 's/WINDOW : true/WINDOW : false/'
msg_late_repeat_EXPECT := ownership: header writes the set under setup|data: coefficients of another frame

msg_direct_late_SOURCE := handover_msg.m
msg_direct_late_EDIT := -e 's/STAGE_HEADER : true/STAGE_HEADER : false/' -e 's/WINDOW : true/WINDOW : false/' \
                        -e 's/REPEAT_BIT : true/REPEAT_BIT : false/'
msg_direct_late_EXPECT := ownership: header writes the set under setup

msg_no_take_SOURCE := handover_msg.m
msg_no_take_EDIT := -e 's/frame_tag := pending;/clear_tag(frame_tag);/'
msg_no_take_EXPECT := liveness property "layer returns" violated

pipe_split_repeat_SOURCE := handover_pipe.m
pipe_split_repeat_EDIT := -e 's/SPLIT_READ : false/SPLIT_READ : true/'
pipe_split_repeat_EXPECT := ownership: header writes the set under setup

pipe_torn_SOURCE := handover_pipe.m
pipe_torn_EDIT := -e 's/SPLIT_READ : false/SPLIT_READ : true/' -e '/"ownership: header writes the set under setup"/d'
pipe_torn_EXPECT := data: torn coefficient set

pipe_grad_from_set_SOURCE := handover_pipe.m
pipe_grad_from_set_EDIT := -e 's/grad\[l\] := latched\[l\]\[0\];/grad[l] := coef[l][frame_tag[l].bb][0];/'
pipe_grad_from_set_EXPECT := data: gradient from another header

pipe_delta_from_set_SOURCE := handover_pipe.m
pipe_delta_from_set_EDIT := -e 's/delta\[l\] := latched\[l\]\[WORDS - 1\];/delta[l] := coef[l][frame_tag[l].bb][WORDS - 1];/'
pipe_delta_from_set_EXPECT := data: shadow offset from another header

pipe_clear_wins_SOURCE := handover_pipe.m
pipe_clear_wins_EDIT := -e 's/WRITE_WINS : true/WRITE_WINS : false/'
pipe_clear_wins_EXPECT := order: the frame does not take the newest header

.PHONY: model tool clean
.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:

model: $(PASS:%=$(O)/%.pass) $(FAIL:%=$(O)/%.fail)
	@cat $(PASS:%=$(O)/%.pass) $(FAIL:%=$(O)/%.fail)

tool:
	@command -v $(RUMUR) >/dev/null || { echo "formal: $(RUMUR) not found"; exit 1; }

$(O):
	mkdir -p $@

$(O)/%.m: $(FORMAL)$$($$*_SOURCE) | tool $(O)
	sed -e "" $($*_EDIT) $< > $@
	$(if $($*_EDIT),@! cmp -s $< $@ || { echo "formal: $* edits changed nothing"; exit 1; })

$(O)/%.c: $(O)/%.m
	$(RUMUR) --quiet --threads 1 --max-errors 8 --output $@ $<

$(O)/%.bin: $(O)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# the verifier exits 0 with no error and 1 with an error, and timeout gives 124
$(O)/%.log: $(O)/%.bin
	timeout $(LIMIT) /usr/bin/time -f "time %e s" $< > $@.run 2>&1; echo "exit $$?" >> $@.run
	mv $@.run $@

# an empty state space passes nothing
$(O)/%.pass: $(O)/%.log
	@grep -q "^exit 0$$" $< && grep -q "No error found" $< && grep -qE "^\s*[1-9][0-9]* states," $< \
	  || { echo "formal: $* failed, see $<"; exit 1; }
	@echo "$* passed: $$(grep -E '^\s*[0-9]+ states,' $< | sed 's/^\s*//'), $$(grep '^time' $<)" > $@

$(O)/%.fail: $(O)/%.log
	@grep -q "^exit 1$$" $< && grep -qE '$($*_EXPECT)' $< || { echo "formal: $* did not fail as expected, see $<"; exit 1; }
	@echo "$* failed as expected: $$(grep -oE 'Assertion failed: .*|liveness property .* violated' $< | sed 's/^Assertion failed: [^ ]* //' | sort -u | paste -sd ';')" > $@

clean:
	rm -rf $(O)
