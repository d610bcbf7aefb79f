# Settings of the bad case: signal routing allowed up to TopMetal1
set ::env(MAX_ROUTING_LAYER) TopMetal1
