set signal_layers Metal1-TopMetal1
