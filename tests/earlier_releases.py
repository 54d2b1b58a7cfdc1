# Models of earlier releases

import importlib.util
import shutil
import subprocess
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Model patches of each release, newest first, as kept in eco/
RELEASE_1_2_MODEL = ROOT / "eco" / "release_1_2" / "model.patch"
RELEASE_1_1_MODEL = ROOT / "eco" / "model.patch"


def model_copy(folder, reversed_patches):
    # Copy the model and take the later releases' patches off it again, which must apply exactly
    folder = Path(folder)
    shutil.copytree(ROOT / "model", folder / "model", ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
    for patch in reversed_patches:
        result = subprocess.run(["patch", "-R", "-p1", "--no-backup-if-mismatch", "-d", str(folder), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0 or "Hunk" in result.stdout:
            raise RuntimeError(f"{patch} does not come off the model exactly: {result.stdout}{result.stderr}")
    return folder


def load_model(folder, name):
    spec = importlib.util.spec_from_file_location(name, Path(folder) / "model" / "rxbf_model.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def release_model(release, name):
    # Model of release 1.0 or 1.1 in a folder of its own
    patches = {"1.1": [RELEASE_1_2_MODEL], "1.0": [RELEASE_1_2_MODEL, RELEASE_1_1_MODEL]}[release]
    folder = model_copy(tempfile.mkdtemp(prefix=f"rxbf_release_{release.replace('.', '_')}_"), patches)
    return folder, load_model(folder, name)
