# Model check of the replay buffer's write and replay ordering (runs outside CI)
MURPHI_BUILD ?= build/murphi

.PHONY: model
model: $(MURPHI_BUILD)/replay_buffer
	$(MURPHI_BUILD)/replay_buffer > $(MURPHI_BUILD)/replay_buffer.log; \
	status=$$?; tail -n 8 $(MURPHI_BUILD)/replay_buffer.log; exit $$status

$(MURPHI_BUILD)/replay_buffer: model/murphi/replay_buffer.m
	mkdir -p $(MURPHI_BUILD)
	rumur --threads 2 --pack-state off --output $(MURPHI_BUILD)/replay_buffer.c $<
	cc -O2 -mcx16 -o $@ $(MURPHI_BUILD)/replay_buffer.c -lpthread
