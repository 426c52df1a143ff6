run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,area_um2
flow-trial-1,2026-12-23,uncommitted,place,-403.9,-403.9,-2.9,0.097,,46680,14600
flow-trial-2,2026-12-23,uncommitted,place,27.0,0.0,-2.9,0.097,,46255,14611
flow-trial-3,2026-12-23,uncommitted,place,23.5,0.0,2.2,0.098,,46521,14573
place-1,2026-12-23,uncommitted,place,35.4,0.0,0.3,0.097,,47336,14604
ci-f2440f3,2026-12-23,f2440f3,place,35.4,0.0,0.3,0.097,,47336,14604
