# ============================================================================
# sram_model.sed
# Run-time fix of the kit SRAM models for Icarus
# ============================================================================

# Icarus wants the memory declared ahead of the messages that read it
/^reg \[DATA_WIDTH-1:0\] *mem /d
/^ *parameter T_HOLD/a\
  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

# Read and write messages off
s/parameter VERBOSE = 1/parameter VERBOSE = 0/
