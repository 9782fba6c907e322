# Partition settings with the feedthrough pins on met2 and routing up to met5

export MAX_ROUTING_LAYER = met5
export FEEDTHROUGH_PIN_LAYER = met2
export SCAN_CHAINS = 4
