# Replay protocol models

BUILD ?= $(CURDIR)/../build/model
CHECK := sh $(CURDIR)/check.sh
MESSAGES := $(CURDIR)/vlu_replay_msg.m
PIPELINE := $(CURDIR)/vlu_replay_pipe.m

export THREADS := 4
export TIME_LIMIT := 280

SLEEPS := ^[[:space:]]*deadlock$$|liveness property .* violated

.NOTPARALLEL:
.PHONY: all messages pipeline msg msg_late_miss pipe_latency pipe_progress pipe_short_bank pipe_no_bypass clean

all: messages pipeline
	@echo "model: every run gave its expected result"

messages: msg msg_late_miss
pipeline: pipe_latency pipe_progress pipe_short_bank pipe_no_bypass

# Messages
msg:
	$(CHECK) $@ $(MESSAGES) pass $(BUILD)

# Without the rule that no miss names an MSHR after its fill notice, a group sleeps
msg_late_miss:
	$(CHECK) $@ $(MESSAGES) 'fail:$(SLEEPS)' $(BUILD) LateMissForbidden=false

# Pipeline at two entries a bank, latency measured
pipe_latency:
	$(CHECK) $@ $(PIPELINE) pass $(BUILD) CheckProgress=false

# Pipeline at two entries a bank, progress proved
pipe_progress:
	$(CHECK) $@ $(PIPELINE) pass $(BUILD) MeasureLatency=false

# Pipeline with one entry in bank 1, so that new probes run out of entries
pipe_short_bank:
	$(CHECK) $@ $(PIPELINE) pass $(BUILD) SecondBankEntries=1

# Without the park bypass, a fill notice that meets its miss in R1 is lost
pipe_no_bypass:
	$(CHECK) $@ $(PIPELINE) 'fail:$(SLEEPS)' $(BUILD) SecondBankEntries=1 MeasureLatency=false ParkBypass=false

clean:
	rm -rf $(BUILD)
