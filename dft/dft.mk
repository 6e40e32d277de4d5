# NETLIST SIMULATOR
BUILD ?= build/flow
NETSIM := build/netsim/netsim
NETSIM_SOURCES := $(wildcard dft/*.cpp)

$(NETSIM): $(NETSIM_SOURCES) $(wildcard dft/*.hpp)
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -Wall -Wextra -pthread -o $@ $(NETSIM_SOURCES)

netsim: $(NETSIM)

.PHONY: netsim
