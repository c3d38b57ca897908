# =============================================================================
# conftest.py  -  Test set-up for the reference model
# =============================================================================

import pathlib
import sys

MODEL_DIR = pathlib.Path(__file__).resolve().parents[1]
if str(MODEL_DIR) not in sys.path:
    sys.path.insert(0, str(MODEL_DIR))
