# Senna-RE build
SHELL := /bin/bash
.DEFAULT_GOAL := test

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include $(wildcard model/*.mk tb/*.mk flow/*.mk scripts/*.mk)

.PHONY: test
test: ci
