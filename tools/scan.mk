# Simulator command of the scan shift check, included from tb/scan.mk

SCAN_SIMULATE = poppy sim -f $(SCAN_DIR)/files.f --top scan_shift_tb --timescale 1ns/1ps -nospecify \
  --threads 4 --build-threads 4
