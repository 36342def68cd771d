# Coverage exclusions

# Write-back and split words at the built lane count.
# At LANES 4 the pass reads one word a cycle and writes word k back 7 cycles
# after its read, when the pass reads a word of another bank. No write-back
# meets a read of its own bank and no word spans two lane cycles, so these
# paths only run at 5 to 8 lanes, where the lane regression runs them.
[[coverage.exclude]]
module = "sncp_bank"
text = ["buffer_full ? buffer_address : writeback_address", "if (buffer_load) begin"]
reason = "the state write buffer is never loaded at LANES 4, because no write-back meets a read of its bank"

[[coverage.exclude]]
module = "sncp_pass_engine"
text = ["if (i < position(ph, i) % 4)", "position(phase, LANES - 1) % 4 != 3", "spill_slot(i % 4) ? partial",
        "stage_phase[7] == ph[3:0] && position(ph, LANES - 1) % 4 != 3", "i >= LANES - 1 - position(ph, LANES - 1) % 4"]
reason = "at LANES 4 every word falls in one lane cycle, so the hold and partial registers for split words are never used"

[[coverage.exclude]]
module = "sncp_pass_engine"
text = ["else if (delivering_last)"]
reason = "the last write-back waits in a write buffer only when the buffer is loaded, which LANES 4 never does"

# Saturation that no pass can reach
[[coverage.exclude]]
module = "sncp_pass_engine"
text = ["marked_sum[13] ? 13'h1fff"]
reason = "a pass marks at most 4,096 groups, so the 13-bit sum never reaches its limit of 8,191"

[[coverage.exclude]]
module = "sncp_pass_engine"
text = ["(pass_timer == 16'hffff) ? 16'hffff"]
reason = "a started pass never stalls and ends about P + 8 cycles after its pulse, far below 65,535"

# Codes that no register takes
[[coverage.exclude]]
module = "sncp_config_engine"
text = ["default: begin"]
reason = "the sequencer state is reset to DISCARD and only ever loaded with the codes 0 to 10"

[[coverage.exclude]]
module = "sncp_selector"
text = ["default: stat_data = stat_addr[4]"]
reason = "the register file drives stat_addr with 0 to 3 or 16 to 31 only, so the zero arm for 4 to 15 is never selected"
