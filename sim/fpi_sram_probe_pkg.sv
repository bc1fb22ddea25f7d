// SRAM read probe

package fpi_sram_probe_pkg;

  // Macro reads so far, three for every buffer word
  int unsigned reads;

  // Time of the latest read, in picoseconds
  longint unsigned last_read_ps;

endpackage
