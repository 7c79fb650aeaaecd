run,commit,stage,lanes,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,logic_cells,record
r01,8ff67a8,synthesis,4,,,,,,12043,59484,r01_first_synthesis.rst
r01,8ff67a8,synthesis,6,,,,,,12786,64042,r01_first_synthesis.rst
r01,8ff67a8,synthesis,8,,,,,,13426,67820,r01_first_synthesis.rst
