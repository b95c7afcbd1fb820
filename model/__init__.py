# ----------------------------------------------------------------------------
# __init__.py
# Reference model of Auriga-UBD
# ----------------------------------------------------------------------------

import os
import sys

# The unit models import one another by module name.
MODEL_FOLDER = os.path.dirname(os.path.abspath(__file__))
if MODEL_FOLDER not in sys.path:
    sys.path.insert(0, MODEL_FOLDER)
