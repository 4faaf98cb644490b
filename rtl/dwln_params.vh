// Veleta-DWLN build parameters

// Channel lanes per tile (legal: 2, 3)
localparam integer LANES = 2;

// Channels computed per channel group, one group across all eight tiles
localparam integer GROUP = 8 * LANES;
