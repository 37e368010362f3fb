`verilator_config

// the write port's read data is never used
lint_off -rule PINCONNECTEMPTY -file "*rtl/store_ram.sv" -match "*A_DOUT*"

// scan inputs are connected when the layout flow stitches the chains
lint_off -rule UNUSEDSIGNAL -file "*rtl/efec.sv" -match "*scan_in*"

// packages hold constants for every unit
lint_off -rule UNUSEDPARAM -file "*rtl/*_pkg.sv"

// the flywheel's change queue bound is checked by an assertion that samples the reset
lint_off -rule SYNCASYNCNET -file "*rtl/efec.sv" -match "*rst_n_*"

// the position helper leaves the frame start bit of its scratch value unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/line_input.sv" -match "*'result'*"

// only the frame start of the re-encoder's position leaves the block
lint_off -rule UNUSEDSIGNAL -file "*rtl/efec.sv" -match "*'encoded_pos'*"

// correction lists and tables are indexed in ascending order, as the interface defines them
lint_off -rule ASCRANGE

// the outer decoder uses neither the frame start nor the frame lock of the position bus
lint_off -rule UNUSEDSIGNAL -file "*rtl/rs_syndrome.sv" -match "*'in_pos'*"

// the outer decoder's assertions are disabled by the reset that also clears its registers
lint_off -rule SYNCASYNCNET -file "*rtl/rs_decoder.sv" -match "*rst_n*"

// the injector's flip count is read only by its unit test
lint_off -rule PINCONNECTEMPTY -file "*rtl/efec.sv" -match "*inject_count*"
