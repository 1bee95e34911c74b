# The top's settings without the scan chain file
/^set env(SCAN_CHAIN_FILE) /d
