# Murphi models: make (or make model), make bad, make deep

export BUILD ?= $(abspath ../../build/seq/murphi)
export LIMIT ?= 300
export THREADS ?= 2

.PHONY: model bad deep
model:
	./run.sh areas pass
	./run.sh bridge pass

# every planted bug must be reported
bad:
	./run.sh areas fail BUG=1
	./run.sh areas fail BUG=2
	./run.sh bridge fail BUG=1
	./run.sh bridge fail BUG=2

# two link faults per run, about 4.5 minutes on two threads
deep:
	./run.sh areas pass LINK_FAULTS=2
