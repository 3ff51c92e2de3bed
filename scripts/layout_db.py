import os
import pathlib
import sys

try:
    import odb
except ImportError:
    odb = None

# Flow results in the order they are preferred: the final database, then the latest stage.
STAGES = ["6_final.odb", "5_3_fillcell.odb", "5_2_route.odb", "5_1_grt.odb", "4_cts.odb", "3_place.odb"]


class LayoutError(Exception):
    pass


def run_under_openroad(script):
    """Starts the script again inside openroad's Python, which has odb."""
    if odb is None:
        os.execvp("openroad", ["openroad", "-python", "-no_splash", "-threads", "1", script] + sys.argv[1:])


def finish(code):
    # openroad -python turns every SystemExit into exit code 1 with a traceback.
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


def platform_lefs():
    if "FLOW_HOME" not in os.environ:
        raise LayoutError("FLOW_HOME is not set, so the ASAP7 LEFs can't be found")
    folder = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    lefs = [folder / "asap7_tech_1x_201209.lef"] + sorted(folder.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [folder / "fakeram_256x128.lef", folder / "fakeregfile_128x64.lef"]
    missing = [str(path) for path in lefs if not path.is_file()]
    if missing:
        raise LayoutError("missing LEF %s" % ", ".join(missing))
    return lefs


def latest(path):
    """The database itself, or the latest stage in a flow results folder."""
    path = pathlib.Path(path)
    if path.is_dir():
        for stage in STAGES:
            if (path / stage).is_file():
                return path / stage
        raise LayoutError("no database in %s" % path)
    if not path.is_file():
        raise LayoutError("no %s" % path)
    return path


def load(path, lefs=()):
    """A block from an .odb, or from a .def read over the kit's LEFs and any others given."""
    path = latest(path)
    database = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(database, str(path))
    elif path.suffix == ".def":
        for lef in platform_lefs() + [pathlib.Path(lef) for lef in lefs]:
            if not lef.is_file():
                raise LayoutError("no LEF %s" % lef)
            odb.read_lef(database, str(lef))
        odb.read_def(database.getTech(), str(path))
    else:
        raise LayoutError("%s is neither an .odb nor a .def" % path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise LayoutError("%s holds no block" % path)
    return path, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())
