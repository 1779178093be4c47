# Unit testbenches of the memories, the top-level units and the decoder tile
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/unit

.PHONY: all mem top tile
all: mem top tile

mem:
	OUT_DIR=$(BUILD)/mem bash mem/run.sh

top:
	OUT_DIR=$(BUILD)/top bash top/run.sh

tile:
	$(MAKE) -C tile run BUILD=$(BUILD)/tile
