"""Stream a routed DEF to GDS with the ASAP7 cell layouts in place.

usage: python merge_gds.py DEF GDS
"""
import os
import sys
from pathlib import Path

import klayout.db as db

MACROS = ["fakeram7_256x256", "fakeram7_64x256", "fakeram_256x128", "fakeram_256x64"]
THRESHOLDS = ["R", "L", "SL"]


def main():
    def_file, gds_file = sys.argv[1], sys.argv[2]
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))

    # LEFs by absolute path, because the technology file names them relative to the DEF
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(platform / "lef" / "asap7_tech_1x_201209.lef")]
    config.lef_files += [str(platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in THRESHOLDS]
    config.lef_files += [str(platform / "lef" / f"{macro}.lef") for macro in MACROS]
    config.read_lef_with_def = False
    # cells come from their GDS, and the SRAMs, which have none, stay empty boxes
    config.macro_resolution_mode = 2
    config.macro_layout_files = [str(platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in THRESHOLDS]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
    unexpected = [name for name in empty if name not in MACROS]
    if unexpected:
        sys.exit(f"merge_gds: cells without layout: {' '.join(sorted(unexpected)[:10])}")

    # without the write time in the library and cell headers, so that a rebuild gives the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(gds_file, save)
    print(f"merge_gds: {gds_file} with {sum(1 for _ in top.each_inst())} instances, "
          f"empty cells {' '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
