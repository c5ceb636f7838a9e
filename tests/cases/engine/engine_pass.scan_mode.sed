1i `define SCAN_MODE_FREE
