"""Render a placed or routed database to a small PNG for runs/ and the README."""
import glob
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay


def main():
    odb_path, png_path = sys.argv[1], sys.argv[2]
    macro_lefs = sys.argv[3:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

    # DEF FROM THE DATABASE
    with tempfile.TemporaryDirectory(dir="build") as scratch:
        def_path = os.path.join(scratch, "layout.def")
        script = os.path.join(scratch, "write_def.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {odb_path}\nwrite_def {def_path}\n")
        subprocess.run(["openroad", "-no_init", "-exit", script], check=True,
                       stdout=subprocess.DEVNULL)

        # RENDER
        options = db.LoadLayoutOptions()
        lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
        lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(platform, name) for name in ("fakeregfile_128x64.lef", "fakeram_256x128.lef")]
        lefs += macro_lefs
        options.lefdef_config.lef_files = lefs
        options.lefdef_config.read_lef_with_def = False
        view = lay.LayoutView()
        view.load_layout(def_path, options, True)
        view.max_hier()
        view.zoom_fit()
        view.save_image(png_path, 400, 800)


if __name__ == "__main__":
    main()
