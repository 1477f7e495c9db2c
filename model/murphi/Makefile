# Murphi models: make (or make model), make bad, make deep

export BUILD ?= $(abspath ../../build/seq/murphi)
export LIMIT ?= 300
export THREADS ?= 2
MEMORY_BUILD ?= $(abspath ../../build/mem/murphi)
RING_BUILD ?= $(abspath ../../build/fan/murphi)

.PHONY: model bad deep
model:
	./run.sh areas pass
	./run.sh bridge pass
	BUILD=$(MEMORY_BUILD) ./run.sh memory pass
	BUILD=$(MEMORY_BUILD) ./run.sh memory pass IMAGES=0 SEGMENTS=1
	BUILD=$(RING_BUILD) ./run.sh ring pass
	BUILD=$(RING_BUILD) ./run.sh ring pass VIEWS=3 LINK_FAULTS=2 ROW_XING=2 REPORT_XING=2
	BUILD=$(RING_BUILD) ./run.sh ring pass VIEWS=3 FIRST_CENTRE=2 DET_ROWS=3 LINK_FAULTS=2 ROW_XING=2 REPORT_XING=2

# every planted bug must be reported
bad:
	./run.sh areas fail BUG=1
	./run.sh areas fail BUG=2
	./run.sh bridge fail BUG=1
	./run.sh bridge fail BUG=2
	BUILD=$(MEMORY_BUILD) ./run.sh memory fail BUG=1
	BUILD=$(RING_BUILD) ./run.sh ring fail BUG=1
	BUILD=$(RING_BUILD) ./run.sh ring fail BUG=2
	BUILD=$(RING_BUILD) ./run.sh ring fail BUG=3
	BUILD=$(RING_BUILD) ./run.sh ring fail BUG=4
	BUILD=$(RING_BUILD) ./run.sh ring fail BUG=5
	BUILD=$(RING_BUILD) ./run.sh ring fail BUG=6
	BUILD=$(RING_BUILD) ./run.sh ring fail BUG=7
	BUILD=$(RING_BUILD) ./run.sh ring fail BUG=7 ROTATIONS=2
	BUILD=$(RING_BUILD) ./run.sh ring fail BUG=8
	BUILD=$(RING_BUILD) ./run.sh ring fail BUG=9 VIEWS=3 FIRST_CENTRE=2
	# the guard's one view of margin needs the gather of a row to end before
	# the link can begin two fan views
	BUILD=$(RING_BUILD) ./run.sh ring fail OVERTAKE=2

# two link faults per run, about 4.5 minutes on two threads, the memory
# model with three entries per crossing, and the ring at four rotations
deep:
	./run.sh areas pass LINK_FAULTS=2
	BUILD=$(MEMORY_BUILD) ./run.sh memory pass XING=3
	BUILD=$(MEMORY_BUILD) ./run.sh memory pass XING=3 IMAGES=0 SEGMENTS=1
	BUILD=$(RING_BUILD) ./run.sh ring pass ROTATIONS=4 VIEWS=3 FIRST_CENTRE=2 DET_ROWS=3 LINK_FAULTS=2 ROW_XING=2 REPORT_XING=2
	BUILD=$(RING_BUILD) ./run.sh ring pass ROTATIONS=4 VIEWS=3 LINK_FAULTS=3 ROW_XING=2 REPORT_XING=2
	BUILD=$(RING_BUILD) ./run.sh ring pass VIEWS=4 RING=6 PAGE_VIEWS=3 LINK_FAULTS=2
