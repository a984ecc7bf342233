# The partition has no test_mode pin, and scan_en is low in capture, so the
# partition is constrained in capture exactly as in functional mode.
source constraints/spgemm_partition.func.sdc
