`verilator_config
// Behavioural models of vendor cells are simulation aids, not design, and
// they are the only files with a timescale
lint_off -file "*tb/models/*"
lint_off -rule ZERODLY -file "*tb/models/*"
lint_off -rule TIMESCALEMOD

// The crossing cells report their state on both sides; the top level uses
// only the side each unit needs
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/fbp_core.v" -match "*_open*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/fbp_core.v" -match "*_free*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/fbp_core.v" -match "*rep_wr_ready*"

// Low bits dropped by rounding, and status and level outputs of FIFOs that
// a unit does not need, are left unconnected on purpose
lint_off -rule UNUSEDSIGNAL -file "*rtl/filter/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mem/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/bp/*"

// Power-up values of flops are set in the configuration, and the reset
// cycle of the crossings relies on them
lint_off -rule PROCASSINIT

// Zero-extended comparisons and sums of counters narrower than the
// full-size constants they meet
lint_off -rule WIDTHEXPAND -file "*rtl/bp/*"

// The segment word count is below 256 for every supported geometry
// (segments of at most 182 pairs at full size)
lint_off -rule WIDTHTRUNC -file "*rtl/bp/bp_window.v" -match "*ASSIGNDLY*"

// The backprojector's reset is the processing reset or the closed segment
// crossing, registered, and some of its flops sample it synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/top/fbp_core.v"
