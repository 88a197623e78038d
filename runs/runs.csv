run,commit,stage reached,die (um),WNS func slow (ns),TNS (ns),hold (ns),overflow,DRC,std-cell area (mm2),note
r01,3ada215,global placement (failed),2000 x 1333,,,,,,1.165 (synthesis without buffers),GPL-0301 utilization 185%; 72540 cells and 12373 flops at WINDOW_BYTES 32
r02,88edcf3,detailed placement,2595 x 1730,-54.44,-34106,,,,1.49 (placed),serial CRC chain of 62 ns in the digest compactor
