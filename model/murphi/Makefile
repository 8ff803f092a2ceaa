RUMUR ?= rumur
BUILD ?= ../../build/murphi
THREADS ?= 4

# the scheduler pipeline always has a clock edge to take, so only the link
# model can use deadlock detection
DEADLOCK_vtx_links = stuck
DEADLOCK_vtx_sched_pipe = off

.PHONY: all vtx_links vtx_sched_pipe

all: vtx_links vtx_sched_pipe

vtx_links vtx_sched_pipe:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found, install the Debian package rumur"; exit 1; }
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$@) $@.m -o $(BUILD)/$@.c
	cc -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	$(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -60 $(BUILD)/$@.log; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	grep "states, " $(BUILD)/$@.log
