# Murphi models: make (or make model), make bad, make deep

export BUILD ?= $(abspath ../../build/seq/murphi)
export LIMIT ?= 300
export THREADS ?= 2
MEMORY_BUILD ?= $(abspath ../../build/mem/murphi)

.PHONY: model bad deep
model:
	./run.sh areas pass
	./run.sh bridge pass
	BUILD=$(MEMORY_BUILD) ./run.sh memory pass
	BUILD=$(MEMORY_BUILD) ./run.sh memory pass IMAGES=0 SEGMENTS=1

# every planted bug must be reported
bad:
	./run.sh areas fail BUG=1
	./run.sh areas fail BUG=2
	./run.sh bridge fail BUG=1
	./run.sh bridge fail BUG=2
	BUILD=$(MEMORY_BUILD) ./run.sh memory fail BUG=1

# two link faults per run, about 4.5 minutes on two threads, and the
# memory model with three entries per crossing
deep:
	./run.sh areas pass LINK_FAULTS=2
	BUILD=$(MEMORY_BUILD) ./run.sh memory pass XING=3
	BUILD=$(MEMORY_BUILD) ./run.sh memory pass XING=3 IMAGES=0 SEGMENTS=1
