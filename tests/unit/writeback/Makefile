ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/writeback
DEPTH ?= 66
export BUILD

.PHONY: all survey survey_negative formal formal_negative prove prove_negative prove_inputs clean

all: survey survey_negative formal formal_negative

# no possible start finds six entries owed
survey:
	./survey.sh 6

# the same runs reach five, so a limit of five must fail
survey_negative:
	@mkdir -p $(BUILD)
	@if ./survey.sh 5 > $(BUILD)/survey_negative.log 2>&1; then \
		tail -n 3 $(BUILD)/survey_negative.log; echo "FAIL: a limit of five passed"; exit 1; \
	else \
		tail -n 2 $(BUILD)/survey_negative.log; echo "PASS: a limit of five fails"; \
	fi

# bounded to DEPTH cycles, not a proof
formal:
	./run.sh 6 $(DEPTH) PASS

# three owed at a possible start must be found
formal_negative:
	./run.sh 3 80 FAIL

# unbounded, on the tile with its parser and inverse transform cut, failing without a verdict
prove:
	./prove.sh 6 PASS units

# the same check must find a possible start with one owed
prove_negative:
	./prove.sh 1 FAIL units

# the descriptors and configuration that prove assumes, on the tile with its parser
prove_inputs:
	./prove.sh 0 PASS inputs

clean:
	rm -rf $(BUILD)
