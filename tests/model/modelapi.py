import importlib

import pytest


def need(modules, names):
    """First attribute found among model.<module>.<name>; a missing one fails the calling test."""
    if isinstance(modules, str):
        modules = [modules]
    if isinstance(names, str):
        names = [names]
    errors = []
    for module in modules:
        try:
            loaded = importlib.import_module(f"model.{module}")
        except Exception as error:
            errors.append(f"model.{module}: {type(error).__name__}: {error}")
            continue
        for name in names:
            if hasattr(loaded, name):
                return getattr(loaded, name)
        errors.append(f"model.{module} has none of {', '.join(names)}")
    pytest.fail("missing model function: " + "; ".join(errors))
