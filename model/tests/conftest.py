import pathlib
import sys

MODEL = pathlib.Path(__file__).resolve().parents[1]
REPOSITORY = MODEL.parent
for folder in (MODEL, REPOSITORY / "scripts", MODEL / "tests"):
    if str(folder) not in sys.path:
        sys.path.insert(0, str(folder))
