MODEL_DIR := build/model

# the generated verifier takes no options, so the thread count is fixed here
model:
	mkdir -p $(MODEL_DIR)
	rumur --threads 2 --pack-state off model/stream.m -o $(MODEL_DIR)/stream.c
	cc -O2 -mcx16 -o $(MODEL_DIR)/stream $(MODEL_DIR)/stream.c -lpthread
	$(MODEL_DIR)/stream > $(MODEL_DIR)/stream.log; status=$$?; \
	  grep -v '^\s*thread' $(MODEL_DIR)/stream.log; exit $$status
	grep -q 'No error found' $(MODEL_DIR)/stream.log
