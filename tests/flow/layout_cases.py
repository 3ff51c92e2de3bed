LANE_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO mpa_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN mpa_lane 0 0 ;
  SIZE 53.136 BY 106.272 ;
END mpa_lane
END LIBRARY
"""


def write_def(design, width, height, components, rows=0):
    """A placed DEF with the given (name, master, x, y, orient) components, sizes in um."""
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN %s ;" % design,
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( %d %d ) ;" % (width * 1000, height * 1000)]
    for row in range(rows):
        sites = int(width / 0.054)
        lines.append("ROW ROW_%d asap7sc7p5t 0 %d %s DO %d BY 1 STEP 54 0 ;" % (row, row * 270, "FS" if row % 2 else "N", sites))
    lines.append("COMPONENTS %d ;" % len(components))
    for name, master, x, y, orient in components:
        lines.append("- %s %s + PLACED ( %d %d ) %s ;" % (name, master, round(x * 1000), round(y * 1000), orient))
    lines += ["END COMPONENTS", "END DESIGN", ""]
    return "\n".join(lines)
