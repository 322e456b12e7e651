run,level,stage,figure,value,unit,corner,note
top-fp-01,tceq_top,power,die_width,235.872,um,,stand-in partition outline
top-fp-01,tceq_top,power,die_height,273.780,um,,
top-fp-01,tceq_top,power,utilization_own,51.5,%,,plan 52
top-fp-01,tceq_top,power,channel,3.13,um,,limit 12
top-fp-01,tceq_top,power,spine,48.06,um,,
top-fp-01,tceq_top,power,ir_drop_vdd,0.89,%,TT,planning powers
top-fp-01,tceq_top,power,ir_drop_vss,0.75,%,TT,planning powers
