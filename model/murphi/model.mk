# Murphi models of the ordering and replay rules, run outside CI

MODEL_SOURCE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD_DIR ?= build/model
MODEL_THREADS ?= 4

.PHONY: model
model:
	sh $(MODEL_SOURCE_DIR)/run.sh $(MODEL_BUILD_DIR) $(MODEL_THREADS)
