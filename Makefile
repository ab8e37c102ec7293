# Senna-RE build
SHELL := /bin/bash
.DEFAULT_GOAL := test

BUILD ?= build
THREADS ?= 4

include $(wildcard model/*.mk tb/*.mk flow/*.mk scripts/*.mk)

.PHONY: test
test: ci
