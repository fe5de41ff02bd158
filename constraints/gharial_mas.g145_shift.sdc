source constraints/gharial_mas.shift.sdc
source constraints/stepping_b.sdc
