MODEL := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
O ?= $(abspath $(MODEL)../build/model)

CXX := g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Werror
CPPFLAGS := -I$(MODEL)include

SOURCES := $(wildcard $(MODEL)src/*.cpp)
OBJECTS := $(patsubst $(MODEL)src/%.cpp,$(O)/%.o,$(SOURCES))
LIBRARY := $(O)/libdvemodel.a

.PHONY: all clean

all: $(LIBRARY)

$(LIBRARY): $(OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(O)/%.o: $(MODEL)src/%.cpp | $(O)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -MMD -MP -c $< -o $@

$(O):
	mkdir -p $@

clean:
	rm -f $(OBJECTS) $(OBJECTS:.o=.d) $(LIBRARY)

-include $(OBJECTS:.o=.d)
