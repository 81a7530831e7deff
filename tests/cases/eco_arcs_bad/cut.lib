library (cut) {
  cell (potoo_rng) {
    pin (rng_lock) {
      timing () {
        related_pin : "clk" ;
