# Release setting of the model tests

import os
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from dprx_model import RELEASE_VARIABLE, ReleaseSettingError, release_revision  # noqa: E402


def pytest_addoption(parser):
    parser.addoption("--revision", default=None, metavar="HEX",
                     help="release setting that REVISION reads (default: $%s)" % RELEASE_VARIABLE)


# An option given, even an empty one, replaces the environment's setting
def pytest_configure(config):
    setting = config.getoption("--revision")
    if setting is not None:
        os.environ[RELEASE_VARIABLE] = setting


# Fail every test when the setting is missing or malformed, rather than let
# the model fall back to a value of its own
@pytest.fixture(scope="session", autouse=True)
def revision():
    try:
        return release_revision()
    except ReleaseSettingError as error:
        pytest.fail("model tests need the release setting: %s" % error, pytrace=False)
