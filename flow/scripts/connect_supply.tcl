# Buffers that placement and repair add have no supply connections until global_connect runs
# again, which the stock flow does only for its final report.
global_connect
