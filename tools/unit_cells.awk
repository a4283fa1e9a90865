# Cells and area per unit from gatesyn's report_cell_usage of a synthesis with kept units.
# awk -v units="acq eq ..." -v top=TOP -f unit_cells.awk cells.txt; a unit missing from the report fails.
BEGIN {
    count = split(units, names, " ")
}

/^=== .* ===$/ {
    module = $2
    if ($0 == "=== design hierarchy ===") {
        module = "total"
    }
}

module != "" && $3 == "cells" {
    cells[module] = $1
    area[module] = $2
    module = ""
}

END {
    printf "%-8s %8s %12s\n", "unit", "cells", "area_um2"
    for (i = 1; i <= count; i++) {
        if (!(names[i] in cells)) {
            print "unit " names[i] " is not in the report: were the units kept?" > "/dev/stderr"
            exit 1
        }
        printf "%-8s %8d %12.3f\n", names[i], cells[names[i]], area[names[i]]
    }
    if (!("total" in cells)) {
        print "the report has no design total" > "/dev/stderr"
        exit 1
    }
    printf "%-8s %8d %12.3f\n", "top", cells[top], area[top]
    printf "%-8s %8d %12.3f\n", "total", cells["total"], area["total"]
}
