set predictor_channel 100
