ROOT := $(abspath ..)
BUILD := $(ROOT)/build/model
CASES := $(ROOT)/tests/cases

CC ?= cc
CFLAGS ?= -O2
CFLAGS += -std=c99 -Wall -Wextra -pedantic
PYTHON ?= python3

MODEL := $(BUILD)/trellis_model
CHECK := $(BUILD)/check

.PHONY: all check cases tables clean

all: $(MODEL)

$(BUILD):
	mkdir -p $@

$(MODEL): trellis_cli.c trellis_model.c trellis_model.h cost_table.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ trellis_cli.c trellis_model.c

$(CHECK): check.c trellis_model.c trellis_model.h cost_table.h | $(BUILD)
	$(CC) $(CFLAGS) -o $@ check.c trellis_model.c

# Hand-worked blocks first, then every committed case against the Python reference
check: $(CHECK) $(MODEL)
	$(CHECK)
	$(PYTHON) reference.py --model $(MODEL) $(CASES)

cases: $(MODEL)
	$(PYTHON) gen_cases.py --model $(MODEL) --out $(CASES)

# Rewrites cost_table.h and the RTL package
tables:
	$(PYTHON) gen_tables.py

clean:
	rm -rf $(BUILD)
