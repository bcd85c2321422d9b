# Protocol model checks
MODEL_BUILD ?= $(CURDIR)/../build/model

.PHONY: all
all:
	MODEL_BUILD=$(MODEL_BUILD) ./run.sh
