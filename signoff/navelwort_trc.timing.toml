# ------------------------------------------------------------------
# navelwort_trc.timing.toml  Port drivers, loads and crossings
# ------------------------------------------------------------------

[timing]
max_slew_ns    = 0.25
max_fanout     = 32
max_delay_ns   = 10.0

# ------------------------------------------------------------------
# Ports, both modes
# ------------------------------------------------------------------

[[timing.port]]
name           = "*"
driver         = "BUFx4_ASAP7_75t_L"
load_ff        = 4.0

# Released on a core_clk edge by the controller
[[timing.port]]
name           = "core_rst_n"
input_ns       = [0.030, 0.400]

# ------------------------------------------------------------------
# Ports, scan shift
# ------------------------------------------------------------------

[[timing.port]]
name           = "scan_in"
modes          = ["shift"]
input_ns       = [0.0, 2.0]

[[timing.port]]
name           = "scan_out"
modes          = ["shift"]
output_ns      = [0.0, 2.0]

# The tester keeps the functional budgets
[[timing.port]]
name           = "rx_tap_*"
modes          = ["shift"]
input_ns       = [0.030, 0.400]

[[timing.port]]
name           = "tx_tap_*"
modes          = ["shift"]
input_ns       = [0.030, 0.450]

[[timing.port]]
name           = ["trace_valid", "trace_data"]
modes          = ["shift"]
output_ns      = [0.0, 0.600]

[[timing.port]]
name           = "trace_ready"
modes          = ["shift"]
input_ns       = [0.0, 0.550]

[[timing.port]]
name           = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
modes          = ["shift"]
input_ns       = [0.0, 4.0]

[[timing.port]]
name           = ["apb_prdata", "apb_pready", "apb_pslverr"]
modes          = ["shift"]
output_ns      = [0.0, 4.0]

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme         = "synchroniser"
from           = ["u_trace_fifo.g_read_sync[*].u_sync.data_in_reg",
                  "u_trace_fifo.g_write_sync[*].u_sync.data_in_reg"]
reason         = "trace FIFO pointers and the count of accepted words, in Gray code, one bit changing per step. The final netlist names each pointer register after the synchroniser input that it drives"

[[crossing]]
scheme         = "synchroniser"
from           = ["u_apb_regs.request_toggle*", "u_apb_regs.acknowledge_toggle*"]
reason         = "APB bridge handshake, one toggle per transfer each way"

[[crossing]]
scheme         = "qualified"
from           = ["u_apb_regs.request_address*", "u_apb_regs.request_data*", "u_apb_regs.request_write*"]
reason         = "request fields held until the acknowledge returns, taken after the request toggle"

[[crossing]]
scheme         = "qualified"
from           = ["u_apb_regs.response_data*", "u_apb_regs.response_error*"]
reason         = "response held until the next request, taken after the acknowledge toggle"

[[crossing]]
scheme         = "reset"
from           = ["u_core_reset_sync.stage2_n*", "u_trace_reset_sync.stage2_n*"]
reason         = "each domain's reset state, a level held for many cycles, into the other domain"

[[crossing]]
scheme         = "reset"
from           = ["trace_rst_n", "apb_presetn"]
reason         = "asynchronous reset inputs, asserted at once and released through two stages"
