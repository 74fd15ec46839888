TESTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(TESTS)../..)
O ?= $(ROOT)/build/modeltests
MODEL_BUILD ?= $(ROOT)/build/model

CXX := g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Werror
CPPFLAGS := -I$(ROOT)/model/include

SOURCES := $(sort $(wildcard $(TESTS)*.cpp))
OBJECTS := $(patsubst $(TESTS)%.cpp,$(O)/%.o,$(SOURCES))
LIBRARY := $(MODEL_BUILD)/libdvemodel.a
RUNNER := $(O)/model_tests

# a hung test counts as a failure
TIME_LIMIT ?= 600

MAKEFLAGS += --no-print-directory

.PHONY: all run clean FORCE

all: $(RUNNER)

run: $(RUNNER)
	@timeout $(TIME_LIMIT) $(RUNNER) $(FILTER) || { status=$$?; \
	  [ $$status -eq 1 ] || echo "model_tests stopped with status $$status"; exit $$status; }

$(RUNNER): $(OBJECTS) $(LIBRARY)
	$(CXX) $(CXXFLAGS) -o $@ $(OBJECTS) $(LIBRARY)

$(LIBRARY): FORCE
	@$(MAKE) -s --no-print-directory -C $(ROOT)/model O=$(MODEL_BUILD)

$(O)/%.o: $(TESTS)%.cpp | $(O)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -MMD -MP -c $< -o $@

$(O):
	mkdir -p $@

clean:
	rm -rf $(O)

FORCE:

-include $(OBJECTS:.o=.d)
