# ten-bank derivative, read after the base's settings
set clock_period [setting PERIOD 8.333]
set bank_count 10
set scan_chains 30
