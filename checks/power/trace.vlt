`verilator_config

// Keep the cell, memory and clock gate models out of the trace, since the nets of each level are counted
tracing_off -file "*/cells/cells.v"
tracing_off -file "*/stubs.v"
tracing_off -file "*tb/cells/*"
tracing_off -file "*tb/macros/*"
