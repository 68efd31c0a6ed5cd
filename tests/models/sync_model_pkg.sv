`timescale 1ns / 100fs

// Settings and probes of the synchronizer models.
package sync_model_pkg;

  // SETTINGS
  // An input change this close before an edge may be taken one edge late. The default covers the aperture and
  // the untimed wire of a crossing together, which is far wider than the aperture alone.
  function automatic realtime sync_window();
    real value;
    if ($value$plusargs("sync_window_ns=%f", value))
      return value;
    return 1.0;
  endfunction

  // Longest delay of a reset tree from a synchronizer's input to its flops, about one transmit clock period.
  function automatic realtime reset_tree_max();
    real value;
    if ($value$plusargs("reset_tree_ns=%f", value))
      return value;
    return 8.0;
  endfunction

  // SEEDS
  // Every instance of a model would otherwise draw the same numbers. Each drawing process seeds itself once from
  // its instance path, a salt of its own and the run's seed.
  function automatic int unsigned path_hash(string path);
    int unsigned hash;
    hash = 32'd2166136261;
    foreach (path[i])
      hash = (hash ^ path[i]) * 32'd16777619;
    return hash;
  endfunction

  function automatic void seed_process(string path, int unsigned salt);
    process::self().srandom(path_hash(path) ^ salt ^ $urandom);
  endfunction

  // DRAWS
  function automatic bit resolves_late(realtime changed);
    return ($realtime - changed) < sync_window() && $urandom_range(1) == 1;
  endfunction

  function automatic realtime tree_delay();
    return $urandom_range(0, int'(reset_tree_max() * 1.0e4)) * 1.0e-4;
  endfunction

  // PROBES
  // Each model registers under its instance path, so that a testbench can read a pointer without naming the
  // signals inside the design, which a fix may rename.
  class sync_probe;
    logic [63:0] data_in;
    logic [63:0] data_out;
  endclass

  sync_probe probes [string];
  realtime   reset_asserted [string];  // last time each reset synchronizer's output fell

endpackage
