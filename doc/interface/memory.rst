Memory block
------------

The memory block (0x03000 .. 0x030FF) answers on the memory domain, so the
bridge returns status 0x0001_nnnn for it while that domain is in reset.
Every register is read-only and is cleared by a memory reset. A write to
any address of the block, or a read of an address not in the table,
answers with an error, which the bridge reports as status 0x0003_nnnn.
Counters are 32 bits and wrap.

.. list-table:: Memory block
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x03000
     - ``STATUS``
     - RO
     - 0
     - [0] SDRAM initialised and taking accesses (also LED 2)
   * - 0x03001
     - ``REFRESHES``
     - RO
     - 0
     - auto refresh commands issued since initialisation, the eight of the initialisation excluded
   * - 0x03002
     - ``ROW_WRITES``
     - RO
     - 0
     - rows reported written (one per ``rep_valid``)
   * - 0x03003
     - ``SEGMENT_READS``
     - RO
     - 0
     - segment requests taken
   * - 0x03004
     - ``IMAGE_WRITES``
     - RO
     - 0
     - image write bursts written, counted per SDRAM access of at most 256 words
   * - 0x03005
     - ``IMAGE_READS``
     - RO
     - 0
     - image read requests taken
   * - 0x03006
     - ``WAIT_ROW``
     - RO
     - 0
     - [15:0] longest wait of a row write access for its grant, in mem_clk cycles
   * - 0x03007
     - ``WAIT_SEGMENT``
     - RO
     - 0
     - [15:0] the same for segment reads
   * - 0x03008
     - ``WAIT_IMAGE_READ``
     - RO
     - 0
     - [15:0] the same for image reads
   * - 0x03009
     - ``WAIT_IMAGE_WRITE``
     - RO
     - 0
     - [15:0] the same for image writes
   * - 0x0300A
     - ``DROPPED``
     - RO
     - 0
     - words dropped from the row and image write streams because no ``START`` came before them, and in the fan-beam upgrade the fan-row and gather request entries dropped by their rules (Memory unit, Fan-beam clients)
   * - 0x0300B
     - ``FAN_ROW_WRITES``
     - RO
     - 0
     - fan rows reported written (one per ``fanrep_valid``)
   * - 0x0300C
     - ``GATHER_READS``
     - RO
     - 0
     - gather accesses granted
   * - 0x0300D
     - ``GATHER_READ_WORDS``
     - RO
     - 0
     - words returned by gather accesses, the ``START`` entries not counted
   * - 0x0300E
     - ``WAIT_FAN_ROW``
     - RO
     - 0
     - [15:0] longest wait of a fan-row burst for its grant, in mem_clk cycles
   * - 0x0300F
     - ``WAIT_GATHER``
     - RO
     - 0
     - [15:0] the same for gather accesses

The registers 0x0300B to 0x0300F exist only in the fan-beam upgrade. In the
shipping image they answer with an error like any other unmapped address.

A wait runs from the cycle a client's access (one burst of at most 256
words, or one gather) is ready at the arbiter to the cycle it is granted,
and saturates at 0xFFFF. A gather is ready only once the response buffer
has room for it. In the shipping image the bounds that these registers are
checked against, with the image writer saturating, are 271 cycles for
rows, 1,507 for segments, 3,490 for image reads and 4,014 for image writes
(``spec/memory.rst``), and only the row bound holds whatever the load. In
the fan-beam upgrade they are 526 for fan rows at any load, and at the
upgrade's load 961 for filtered rows, 1,789 for gathers, 4,931 for
segments, 8,520 for image reads and 79,507 for image writes (Fan-beam
upgrade, Timing, Memory).

A register read answers one cycle after ``reg_stb``. Reads of the
counters are not atomic with the traffic, and a counter read twice in one
request can differ.
