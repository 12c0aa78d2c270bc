# Bank partition, 1.1 GHz grade: port budgets, derived again for the grade's 909 ps in the budget notes

# inserts, hold and flush, drain credits, from the top's spine registers and L1 stage, and the spare inputs
[[timing.port]]
name = ["core_reset", "ins_valid", "ins_line", "ins_bucket", "ins_signature", "ins_sector", "ins_lanes",
        "ins_beat", "ins_warp", "ins_tag", "ins_stamp", "stamp_now", "cfg_hold", "cfg_flush", "drn_credit",
        "spare_in"]
modes = ["func"]
input_ns = [0.0, 0.48]

# drains, credits and status, to the top's drain buffers, admission and counters, and the spare outputs
[[timing.port]]
name = ["ins_credit", "drn_valid", "drn_line", "drn_sector", "drn_lanes", "drn_warp", "drn_tag", "drn_stamp",
        "drn_oldest_stamp", "drn_oldest_valid", "sts_live", "sts_alloc", "sts_merge", "sts_victim", "sts_overflow",
        "spare_out"]
modes = ["func"]
output_ns = [0.0, 0.52]

# scan ports in functional mode, timed at half the period although they carry no data there
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]

# every port in scan shift, half the period each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drive and load of every port, as at the top's ports
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
